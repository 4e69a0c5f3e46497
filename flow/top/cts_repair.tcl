# Timing repair with the tree built

# The tree builder clones the clk_axi gate for distant sinks, and the copy has no timing path from
# the gate's CLK pin that carries the generated clock. Each copy's branch goes back onto the
# gate's own output, so that clk_axi keeps a single source.
set block [ord::get_db_block]
set names [lmap gate [get_cells -filter "ref_name =~ ICG*" *u_axi_clock_gate*] {get_full_name $gate}]
set gate [$block findInst [lsearch -inline -not $names clone_*]]
set gate_output [[$gate findITerm GCLK] getNet]
foreach name [lsearch -all -inline $names clone_*] {
    set copy [$block findInst $name]
    set branch [[$copy findITerm GCLK] getNet]
    foreach iterm [$branch getITerms] {
        if {[$iterm getInst] eq $copy} continue
        $iterm disconnect
        $iterm connect $gate_output
    }
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $branch
}

# Taps on the built tree
# The ring macros, the placed banks and late clock gates join the tree at the net whose arrival
# suits them. Below, the nets of the tree above the free registers, each with its driver's arrival.
proc tree_nets {root} {
    set found {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            set time [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
            lassign [$inst getLocation] x y
            lappend found [list $output $time $x $y]
            lappend pending $output
        }
    }
    return $found
}

proc mean_arrival {pins} {
    set times {}
    foreach pin $pins {
        set time [get_property $pin arrival_max_rise]
        if {[string is double -strict $time]} {
            lappend times $time
        }
    }
    return [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : ""}]
}

# The tree net whose driver, with the wire to (x, y), is nearest to the wanted arrival
proc tap_for {root wanted x y} {
    set best {}
    foreach candidate [tree_nets $root] {
        lassign $candidate net time net_x net_y
        set distance [ord::dbu_to_microns [expr {abs($net_x - $x) + abs($net_y - $y)}]]
        set cost [expr {abs($time + 0.5 * $distance - $wanted)}]
        if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $net $time]
        }
    }
    return [lrange $best 1 2]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set mean [mean_arrival [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"]]
set root [[$block findBTerm clk] getNet]
set free_nets [concat [list $root] [lmap candidate [tree_nets $root] {lindex $candidate 0}]]

# The ring macros need 50 ps of hold on every input, so each one gets a driver of its own that
# takes the tree where it runs 80 ps ahead of the registers' mean arrival, the driver included.
foreach name [lsort -unique [lmap entry $::ring_clock_pins {lindex $entry 0}]] {
    set inst [$block findInst $name]
    set box [[$inst findITerm wclk] getBBox]
    lassign [tap_for $root [expr {$mean - 80.0 - 20.0}] [$box xCenter] [$box yCenter]] net time
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] ${name}_clock_driver]
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect $output
    foreach pin {rclk wclk} {
        [$inst findITerm $pin] connect $output
    }
    $driver setLocation [$box xMin] [$box yMin]
    $driver setPlacementStatus PLACED
    utl::info FLW 951 [format "%s clocked from %s at %.0f ps, for the registers' %.0f" $name [$net getName] $time $mean]
}

# Late gated subtrees
# A gate whose subtree spreads far, such as clk_axi over the whole die or a dispatch port along the
# spine, still has its registers well after the mean. Such a gate moves up the tree by its lateness.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock_input [$inst findITerm CLK]
    if {[lsearch -exact $free_nets [$clock_input getNet]] < 0} continue
    set registers {}
    set pending [list [[$inst findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set master [[[$load getInst] getMaster] getName]
            if {[regexp {^(BUF|ICG)} $master]} {
                set output [[$load getInst] findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } elseif {[string match SDFH* $master]} {
                lappend registers [get_pins [[$load getInst] getName]/CLK]
            }
        }
    }
    set group [mean_arrival $registers]
    if {$group eq "" || $group - $mean < 60.0} continue
    set now [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    lassign [$inst getLocation] x y
    lassign [tap_for $root [expr {$now - ($group - $mean)}] $x $y] net time
    if {$net eq "" || $time >= $now} continue
    $clock_input disconnect
    $clock_input connect $net
    utl::info FLW 955 [format "%s: registers %.0f ps after the mean, clock taken from %s at %.0f ps\
        instead of %.0f" [$inst getName] [expr {$group - $mean}] [$net getName] $time $now]
}

# The driver and its wire take about 50 ps and 0.5 ps a micron.
foreach entry $::bank_clock_pins {
    lassign $entry name pin root
    set iterm [[$block findInst $name] findITerm $pin]
    set box [$iterm getBBox]
    lassign [tap_for [$block findNet $root] [expr {$mean - $::bank_insertion - 50.0}] \
        [$box xMin] [$box yMax]] net time
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] ${name}_clock_driver]
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect $output
    $iterm connect $output
    $driver setLocation [$box xMin] [$box yMax]
    $driver setPlacementStatus PLACED
    utl::info FLW 953 [format "%s/%s driven from %s at %.0f ps, for %.0f ps before the registers' %.0f" \
        $name $pin [$net getName] $time $::bank_insertion $mean]
}

# Port budgets count from the registers' mean clock arrival, which exists only now, so the
# constraints are read again before the repair.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan port delays
# scan_en reaches every scan flop and clock gate from one port, and each scan_in the first flop of
# its chain. Their hold budgets count from the registers' mean clock arrival, so the branches that
# clock late see them change too early. One delay line behind each port serves all its loads, and
# shift gives these ports a whole 10 ns period for setup.
proc port_loads {port} {
    set block [ord::get_db_block]
    set loads {}
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            } else {
                lappend loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $loads
}

proc worst_hold {pins} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

foreach port {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]} {
    set loads [port_loads $port]
    set input {}
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        lappend input [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set stage 8.0
    set stages 0
    for {set pass 0} {$pass < 3} {incr pass} {
        set worst [worst_hold $loads]
        if {$worst >= $::env(HOLD_SLACK_MARGIN)} break
        set count [expr {min(60, int(ceil(($::env(HOLD_SLACK_MARGIN) - $worst) / $stage)))}]
        for {set i 0} {$i < $count} {incr i} {
            incr stages
            set name [string map {[ _ ] {}} $port]_delay_$stages
            insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $input -buffer_name $name -net_name $name
        }
        estimate_parasitics -placement
        set stage [expr {max(4.0, ([worst_hold $loads] - $worst) / $count)}]
    }
    utl::info FLW 954 [format "%s: %d delay stages, worst hold at its loads %.1f ps" $port $stages [worst_hold $loads]]
}

# Hold repair at a top with gated, divided and hardened clocks needs more buffers than the
# resizer's default share of the design.
repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement -verbose
