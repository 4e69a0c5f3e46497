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

# Cluster trees
# Each sink of the spine's and the strips' nets goes to a BUFx12 for its 30 um square, placed at
# the centre of the square's sinks. A net with fewer than 24 sinks in one square keeps its driver.
# Clock gates stay on the net itself. Behind a cluster buffer they clocked their registers two
# buffers and a gate after the root, about 100 ps after the free registers beside them.
proc cluster_net {net} {
    set block [ord::get_db_block]
    set size [ord::microns_to_dbu 30.0]
    set bins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
        lassign [[$iterm getInst] getLocation] x y
        dict lappend bins "[expr {$x / $size}],[expr {$y / $size}]" $iterm
    }
    if {[dict size $bins] < 2 && [llength [lindex [dict values $bins] 0]] < 24} return
    dict for {bin sinks} $bins {
        set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
        set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
        set name clk_cluster_[incr ::cluster_count]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $buffer setPlacementStatus PLACED
    }
}

set ::cluster_count 0
foreach net $::local_nets {
    cluster_net $net
}
utl::info FLW 960 "[llength $::local_nets] nets at the notch and the strips, $::cluster_count cluster buffers"

# Clock trunk
# The trunk runs from the port up the west column to the spine, along the spine past P3's plain
# channel (one wire, since no cell may stand there) to the notch, and over to the strip above P3.
# Its stages are SLVT BUFx16f and stand at most 80 um apart. Each bank pin has a driver of its
# own, where its delay buffers go, and the three tree roots hang on the trunk near them.
foreach name {clk_core clk_east clk_north} {
    [[$block findInst ${name}_root] findITerm A] disconnect
}
estimate_parasitics -placement
repair_clock_nets

set die [$block getDieArea]
set banks {}
foreach iterm $::bank_clock_pins {
    dict set banks [[$iterm getInst] getName] $iterm
}
set upper [lindex [lsort -command {apply {{a b} {
    expr {[[[$a getInst] getBBox] yMin] - [[[$b getInst] getBBox] yMin]}
}}} $::bank_clock_pins] end]
set upper_box [[$upper getInst] getBBox]
set row_top [tcl::mathfunc::max {*}[lmap iterm $::bank_clock_pins {
    expr {$iterm eq $upper ? 0 : [[[$iterm getInst] getBBox] yMax]}
}]]
set micron [ord::microns_to_dbu 1.0]
set spine_y [expr {($row_top + [$die yMax] / 2) / 2}]
set top_y [expr {([$upper_box yMax] + [$die yMax]) / 2}]
set west_x [expr {[$upper_box xMin] - 4 * $micron}]
set east_x [expr {[$upper_box xMax] + 3 * $micron}]
set column_x [expr {[tcl::mathfunc::min {*}[lmap iterm $::bank_clock_pins {[[$iterm getInst] getBBox] xMin}]] / 2}]

proc trunk_stage {input x y} {
    set block [ord::get_db_block]
    set name clk_trunk_[incr ::trunk_stages]
    set stage [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$stage findITerm A] connect $input
    [$stage findITerm Y] connect $output
    $stage setLocation [expr {int($x)}] [expr {int($y)}]
    $stage setPlacementStatus PLACED
    return $output
}

# Stages from a net to (x, y), first up or down and then across, at most 80 um apart
proc trunk_to {input from_x from_y x y} {
    set step [ord::microns_to_dbu 80.0]
    set length [expr {abs($y - $from_y) + abs($x - $from_x)}]
    set count [expr {max(1, int(ceil(double($length) / $step)))}]
    set net $input
    for {set i 1} {$i <= $count} {incr i} {
        set walked [expr {$length * $i / double($count)}]
        set rise [expr {abs($y - $from_y)}]
        if {$walked <= $rise} {
            set point_x $from_x
            set point_y [expr {$from_y + ($y > $from_y ? $walked : -$walked)}]
        } else {
            set point_x [expr {$from_x + ($x > $from_x ? 1 : -1) * ($walked - $rise)}]
            set point_y $y
        }
        set net [trunk_stage $net $point_x $point_y]
    }
    return $net
}

set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [$port_box xMin]
set port_stage [trunk_stage $::clock_port_net $port_x $micron]
set column [trunk_to $port_stage $port_x $micron $column_x $spine_y]
set junction [trunk_stage $column $west_x $spine_y]
set notch [trunk_stage $junction $east_x $spine_y]

# Bank drivers
proc bank_driver {input pin x y} {
    set block [ord::get_db_block]
    set name [[$pin getInst] getName]_clock_driver
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] $name]
    set output [odb::dbNet_create $block [[$pin getInst] getName]_clock]
    $output setSigType CLOCK
    [$driver findITerm A] connect $input
    [$driver findITerm Y] connect $output
    $pin connect $output
    $driver setLocation [expr {int($x)}] [expr {int($y)}]
    $driver setPlacementStatus PLACED
}

set over [trunk_to $column $column_x $spine_y $west_x $top_y]
foreach iterm $::bank_clock_pins {
    set pin_x [[$iterm getBBox] xCenter]
    if {$iterm eq $upper} {
        bank_driver $over $iterm $pin_x $top_y
    } elseif {$pin_x < $east_x} {
        bank_driver $junction $iterm $west_x [expr {$spine_y - 2 * $micron}]
    } else {
        set near [trunk_to $notch $east_x $spine_y [expr {$pin_x - 40 * $micron}] $spine_y]
        bank_driver $near $iterm $pin_x $spine_y
    }
}

# Tree roots, each from the trunk stage that serves its area
foreach {name from from_x from_y} [list clk_core $column $column_x $spine_y clk_east $notch $east_x $spine_y \
        clk_north $over $west_x $top_y] {
    set root [$block findInst ${name}_root]
    lassign [$root getLocation] x y
    [$root findITerm A] connect [trunk_to $from $from_x $from_y $x $y]
}
utl::info FLW 959 "clock trunk: $::trunk_stages stages, [llength $::bank_clock_pins] bank drivers"
estimate_parasitics -placement

# Taps on the built tree
# The ring macros and late clock gates join the tree at the net whose arrival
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

# Clock pins of the registers below a tree net, through buffers and gates
proc registers_under {root} {
    set pins {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|ICG)} $master]} {
                set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } elseif {[regexp {^(SDFH|DLL)} $master]} {
                lappend pins [get_pins [$inst getName]/CLK]
            }
        }
    }
    return $pins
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
set root [dict get $::clock_roots clk_core]
set free_nets {}
foreach name {clk_core clk_east} {
    set tree_root [dict get $::clock_roots $name]
    foreach net [concat [list $tree_root] [lmap candidate [tree_nets $tree_root] {lindex $candidate 0}]] {
        dict set free_nets $net $tree_root
    }
}

# The ring macros need 50 ps of hold on every input, so each one gets a driver of its own that
# takes the tree where it runs 80 ps ahead of the registers' mean arrival, the driver included.
foreach name [lsort -unique [lmap entry $::ring_clock_pins {lindex $entry 0}]] {
    set inst [$block findInst $name]
    set box [[$inst findITerm wclk] getBBox]
    lassign [tap_for $root [expr {$mean - 80.0 - 20.0}] [$box xCenter] [$box yCenter]] net time
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] ${name}_clock_driver]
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
set root_means {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock_input [$inst findITerm CLK]
    if {![dict exists $free_nets [$clock_input getNet]]} continue
    set gate_root [dict get $free_nets [$clock_input getNet]]
    set registers [registers_under [[$inst findITerm GCLK] getNet]]
    set group [mean_arrival $registers]
    if {![dict exists $root_means $gate_root]} {
        dict set root_means $gate_root [mean_arrival [registers_under $gate_root]]
    }
    set reference [dict get $root_means $gate_root]
    if {$group eq "" || $group - $reference < 25.0} continue
    set now [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    lassign [$inst getLocation] x y
    lassign [tap_for $gate_root [expr {$now - ($group - $reference)}] $x $y] net time
    if {$net eq "" || $time >= $now} continue
    $clock_input disconnect
    $clock_input connect $net
    utl::info FLW 955 [format "%s: registers %.0f ps after the mean, clock taken from %s at %.0f ps\
        instead of %.0f" [$inst getName] [expr {$group - $reference}] [$net getName] $time $now]
}

# Early gated subtrees
# The builder does not balance the listed gates' subtrees against each other, and a gate with a
# few dozen registers clocks them up to 100 ps before one with 500. Such a gate gets delay
# buffers at its clock input, about 18 ps each at SS.
estimate_parasitics -placement
set root_means {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock_input [$inst findITerm CLK]
    if {![dict exists $free_nets [$clock_input getNet]]} continue
    set gate_root [dict get $free_nets [$clock_input getNet]]
    if {![dict exists $root_means $gate_root]} {
        dict set root_means $gate_root [mean_arrival [registers_under $gate_root]]
    }
    set group [mean_arrival [registers_under [[$inst findITerm GCLK] getNet]]]
    if {$group eq ""} continue
    set count [expr {int(round(([dict get $root_means $gate_root] - $group) / 18.0))}]
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins [$inst getName]/CLK] \
            -buffer_name clk_gate_delay_[incr ::gate_delays]
        foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                [$iterm getInst] setLocation {*}[$inst getLocation]
                [$iterm getInst] setPlacementStatus PLACED
            }
        }
    }
    if {$count > 0} {
        utl::info FLW 961 [format "%s: registers %.0f ps before the mean, %d delay buffers" [$inst getName] \
            [expr {[dict get $root_means $gate_root] - $group}] $count]
    }
}

# Root delays
# The trees end at different times: each bank's flops come a bank's insertion delay after its
# pin, and the notch corner's registers after the trunk. The early ones get delay buffers at
# their root or bank driver until their registers' mean arrival at SS meets the latest one's.
proc tree_means {} {
    set means {}
    foreach name {clk_core clk_east clk_north} {
        set mean [mean_arrival [registers_under [dict get $::clock_roots $name]]]
        if {$mean ne ""} {
            dict set means $name $mean
        }
    }
    foreach iterm $::bank_clock_pins {
        set pin [get_pins [[$iterm getInst] getName]/clk]
        dict set means [[$iterm getInst] getName] [expr {[get_property $pin arrival_max_rise] + $::bank_insertion}]
    }
    return $means
}

proc delay_target {name} {
    set block [ord::get_db_block]
    if {[dict exists $::clock_roots $name]} {
        return [$block findInst ${name}_root]
    }
    return [$block findInst ${name}_clock_driver]
}

set stage 20.0
for {set pass 0} {$pass < 5} {incr pass} {
    estimate_parasitics -placement
    set means [tree_means]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    utl::info FLW 958 [format "pass %d: mean register arrival at SS %s" $pass \
        [join [lmap {name value} $means {format "%s %.0f ps" $name $value}] ", "]]
    set counts {}
    dict for {name value} $means {
        set count [expr {int(($latest - $value) / $stage)}]
        if {$count < 1} continue
        dict set counts $name $count
        # Delay buffers go ahead of the tree's root or the bank's driver, which keep their loads.
        set target [delay_target $name]
        for {set i 0} {$i < $count} {incr i} {
            set delay_name clk_delay_[incr ::root_delays]
            insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins [$target getName]/A] \
                -buffer_name $delay_name
            foreach iterm [[[$target findITerm A] getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set delay [$iterm getInst]
                }
            }
            $delay setLocation {*}[$target getLocation]
            $delay setPlacementStatus PLACED
        }
    }
    if {![dict size $counts]} break
    estimate_parasitics -placement
    set after [tree_means]
    set steps {}
    dict for {name count} $counts {
        lappend steps [expr {([dict get $after $name] - [dict get $means $name]) / $count}]
    }
    set stage [expr {max(4.0, [tcl::mathop::+ {*}$steps] / [llength $steps])}]
}
set mean [mean_arrival [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"]]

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

# The kit's hold buffers (HB1xp67 to HB4xp67) fall under the platform's bar on fractional drives.
# At SS and light load an HB4xp67 takes about 67 ps where a BUFx2 takes 24, so a fix needs fewer
# cells, and hold repair may use them.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# Hold repair at a top with gated, divided and hardened clocks needs more buffers than the
# resizer's default share of the design.
repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement -verbose
