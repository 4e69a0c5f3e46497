# Hold buffers of the top level by the endpoints they protect (openroad -threads 1)

proc fail {message} {
    puts "HOLD ERROR: $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Inputs, each with an environment override
set root [file normalize [file join [file dirname [info script]] ..]]
set database [setting HOLD_DATABASE $root/build/top/base/results/5_1_grt.odb]
set views [setting HOLD_VIEWS $root/build/top/base/bank_views]
set mode [setting HOLD_MODE func]
if {$mode ni {func shift}} {
    fail "HOLD_MODE is $mode, expected func or shift"
}
set corners [setting HOLD_CORNERS "slow typical fast"]
foreach corner $corners {
    if {$corner ni {slow typical fast}} {
        fail "HOLD_CORNERS holds $corner, expected slow, typical or fast"
    }
}
if {![info exists ::env(FLOW_HOME)]} {
    fail "FLOW_HOME is not set"
}
set platform $::env(FLOW_HOME)/platforms/asap7

# The flow repairs hold to this margin (HOLD_SLACK_MARGIN of the top's configuration).
set margin 10.0

# Libraries, as the top's configuration lists them for each corner
source $platform/liberty_suppressions.tcl
set tags {slow SS typical TT fast FF}
define_corners {*}$corners
foreach corner $corners {
    set tag [dict get $tags $corner]
    set files {}
    foreach vt {LVT RVT SLVT} {
        lappend files asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
            asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
            asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
            asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    }
    set paths [lmap file $files {file join $platform lib NLDM $file}]
    lappend paths $views/eresma_bank_$corner.lib $platform/lib/NLDM/fakeregfile_128x64.lib
    foreach path $paths {
        if {![file exists $path]} {
            fail "library $path does not exist"
        }
        read_liberty -corner $corner $path
    }
}

if {![file exists $database]} {
    fail "database $database does not exist"
}
read_db $database

# Constraints with the tree built, as the flow reads them after the tree
# Wires are estimated from placement. A database read back without its route guides cannot be
# estimated from global routes, and the hold repair after the tree ran on placement estimates too.
source $platform/setRC.tcl
estimate_parasitics -placement
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
source $root/constraints/eresma_btb.$mode.sdc
set_propagated_clock [all_clocks]

# In shift the AXI4-Lite inputs count from the mean clk arrival. The flow's hold repair reads
# only the func constraints and adds that delay to them, so func here does the same.
if {$mode eq "func"} {
    set_input_delay {*}[at_mean_arrival clk] -min 0 -add_delay [get_ports {axi_awvalid axi_awaddr[*]
        axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
}
estimate_parasitics -placement

set holds [get_cells -quiet hold*]
if {![llength $holds]} {
    fail "no hold buffers (hold*) in $database"
}
puts "database: $database"
puts "mode: $mode, corners: $corners, wires estimated from placement"
puts "hold buffers: [llength $holds]"

# Groups
set groups {
    ring     "ring macro inputs"
    fill     "fill port input registers"
    lookup   "lookup input registers"
    bank     "bank input pins"
    axi      "AXI inputs and registers"
    dispatch "dispatch registers"
    scan     "scan links"
    other    "other"
}

set rings {}
foreach cell [get_cells -filter "ref_name == fakeregfile_128x64"] {
    dict set rings [get_full_name $cell] 1
}
set banks {}
foreach cell [get_cells -filter "ref_name == eresma_bank"] {
    dict set banks [get_full_name $cell] 1
}

# A buffer's group comes from the cells of its endpoints first and then from the ports behind
# it, because the registers of the AXI slave and the fill port are also fed from top registers.
proc classify {starts ends} {
    if {![llength $ends]} {
        return other
    }
    set cells [lmap end $ends {file dirname $end}]
    set pins [lmap end $ends {file tail $end}]
    set ports [lsearch -all -inline -not $starts */*]

    foreach cell $cells {
        if {[dict exists $::rings $cell]} {
            return ring
        }
    }
    set bank_pins {}
    foreach cell $cells pin $pins {
        if {[dict exists $::banks $cell]} {
            lappend bank_pins $pin
        }
    }
    if {[llength $bank_pins]} {
        if {![llength [lsearch -all -inline -not $bank_pins scan_in*]]} {
            return scan
        }
        return bank
    }
    if {[llength [lsearch -all -inline $ports fill_*]]} {
        return fill
    }
    if {[llength [lsearch -all -inline $ports lookup_*]]} {
        return lookup
    }
    if {[llength [lsearch -all -inline $ports axi_*]] || [llength [lsearch -all -inline $cells u_axi_slave.*]]} {
        return axi
    }
    if {![llength [lsearch -all -inline -not -regexp $pins {^(SI|SE)$}]]} {
        return scan
    }
    if {[llength [lsearch -all -inline $cells u_dispatcher.*]]} {
        return dispatch
    }
    return other
}

# Each buffer is followed forward through the rest of its chain and the logic behind it to the
# endpoints that it feeds, and back to the startpoints that it delays.
set members {}
set endpoints {}
set other_list {}
set delays {HB {} BUF {}}
foreach buffer $holds {
    set name [get_full_name $buffer]
    set ends [lmap pin [get_fanout -from [get_pins $name/Y] -endpoints_only -flat] {get_full_name $pin}]
    set starts [lmap pin [get_fanin -to [get_pins $name/A] -startpoints_only -flat] {get_full_name $pin}]
    set group [classify $starts $ends]
    set master [get_property $buffer ref_name]
    if {[string match HB* $master]} {
        set kind HB
    } elseif {[string match BUF* $master]} {
        set kind BUF
    } else {
        fail "$name is a $master, neither an HB delay cell nor a BUF"
    }
    dict lappend members $group [list $name $kind]

    # A buffer ahead of the ring or a bank also feeds registers, which are left out of the count.
    foreach end $ends {
        set cell [file dirname $end]
        if {$group eq "ring" && ![dict exists $rings $cell]} continue
        if {$group eq "bank" && ![dict exists $banks $cell]} continue
        dict set endpoints $group $end 1
    }
    if {$group eq "other"} {
        lappend other_list [format "  %-12s %-22s %s" $name $master [lindex $ends 0]]
    }

    # Delay as placed, the mean of rise and fall at the fastest and the slowest corner
    foreach edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]] {
        dict lappend delays $kind [list \
            [expr {([get_property $edge delay_min_rise] + [get_property $edge delay_min_fall]) / 2}] \
            [expr {([get_property $edge delay_max_rise] + [get_property $edge delay_max_fall]) / 2}]]
    }
}

proc column {text} {
    return [format "%-28s" $text]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {$count % 2} {
        return [lindex $sorted [expr {$count / 2}]]
    }
    return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

puts ""
puts "[column group] endpoints  buffers  per endpoint     HB    BUF"
set total_ends 0
set total_hb 0
set total_buf 0
dict for {group label} $groups {
    set list {}
    set count_ends 0
    if {[dict exists $members $group]} {
        set list [dict get $members $group]
        set count_ends [dict size [dict get $endpoints $group]]
    }
    set count_hb [llength [lsearch -all -index 1 $list HB]]
    set count_buf [llength [lsearch -all -index 1 $list BUF]]
    set ratio -
    if {$count_ends} {
        set ratio [format %.2f [expr {double([llength $list]) / $count_ends}]]
    }
    puts [format "%s %9d %8d %13s %6d %6d" [column $label] $count_ends [llength $list] $ratio $count_hb $count_buf]
    incr total_ends $count_ends
    incr total_hb $count_hb
    incr total_buf $count_buf
}
puts [format "%s %9d %8d %13.2f %6d %6d" [column total] $total_ends [llength $holds] \
    [expr {double([llength $holds]) / $total_ends}] $total_hb $total_buf]

set fastest [lindex [lmap corner {fast typical slow} {if {$corner in $corners} {set corner} continue}] 0]
set slowest [lindex [lmap corner {slow typical fast} {if {$corner in $corners} {set corner} continue}] 0]
set step {}
puts ""
foreach kind {HB BUF} {
    set pairs [dict get $delays $kind]
    if {![llength $pairs]} continue
    set fast [mean [lmap pair $pairs {lindex $pair 0}]]
    set slow [mean [lmap pair $pairs {lindex $pair 1}]]
    dict set step $kind $slowest $slow
    dict set step $kind $fastest $fast
    set text [format "%.1f ps at %s" $fast [dict get $tags $fastest]]
    if {$slowest ne $fastest} {
        append text [format ", %.1f ps at %s" $slow [dict get $tags $slowest]]
    }
    puts [format "%-3s buffer delay, mean of rise and fall: %s (%d buffers)" $kind $text [llength $pairs]]
}

# Hold with the buffers, on the same estimates
set checked_corners [lmap corner {fast slow} {if {$corner in $corners} {set corner} continue}]
foreach corner $checked_corners {
    set worst [lindex [find_timing_paths -path_delay min -corner $corner] 0]
    puts [format "worst hold slack with the buffers at %s: %.1f ps (%s)" [dict get $tags $corner] \
        [expr {[$worst slack] * 1e12}] [get_full_name [$worst pin]]]
}

# The 'other' group is listed, and kept small
set allowed [expr {max(20, [llength $holds] / 50)}]
set other_count [llength $other_list]
if {$other_count} {
    puts ""
    puts "other: $other_count buffers, first endpoint of each"
    puts [join $other_list "\n"]
}
if {$other_count > $allowed} {
    fail "$other_count hold buffers left unclassified, more than $allowed"
}

# Hold need without the buffers
# Each hold buffer is taken out of the netlist (its loads go back onto its input net), so the
# endpoints read the slack that they had before the repair, on the same clock tree.
set block [ord::get_db_block]
foreach buffer $holds {
    set inst [$block findInst [get_full_name $buffer]]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
estimate_parasitics -placement
if {[llength [get_cells -quiet hold*]]} {
    fail "hold buffers are left after their removal"
}

# Columns are medians over the group's endpoints. Launch is the arrival at the startpoint (a
# register's output, or the reference clock pin of a port's input delay), path the data delay
# from there, capture the clock at the endpoint and hold the library's hold time, all derated.
# HB is the sum over the endpoints of the HB delay cells that each needs, one deficit divided by
# one HB's delay and rounded up.
foreach corner $checked_corners {
    set slack {}
    set launch {}
    set path {}
    set capture {}
    set hold {}
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max 1e6] {
        set pin [get_full_name [$path_end pin]]
        dict set slack $pin [expr {[$path_end slack] * 1e12}]
        dict set capture $pin [expr {[$path_end target_clk_delay] * 1e12}]
        dict set hold $pin [expr {[$path_end margin] * 1e12}]
        set start [[$path_end path] start_path]
        if {$start ne "NULL"} {
            dict set launch $pin [expr {[$start arrival] * 1e12}]
            dict set path $pin [expr {([$path_end data_arrival_time] - [$start arrival]) * 1e12}]
        }
    }
    set hb_delay [dict get $step HB $corner]

    puts ""
    puts [format "without hold buffers at %s, deficit = %.0f ps - slack, one HB %.1f ps (ps)" \
        [dict get $tags $corner] $margin $hb_delay]
    puts "[column group] endpoints  short  launch    path  capture   hold  deficit   worst     HB"
    set unchecked_list {}
    dict for {group label} $groups {
        if {![dict exists $endpoints $group]} continue
        foreach name {deficit launch path capture hold} {
            set values($name) {}
        }
        set unchecked 0
        foreach pin [dict keys [dict get $endpoints $group]] {
            if {![dict exists $slack $pin]} {
                incr unchecked
                continue
            }
            lappend values(deficit) [expr {$margin - [dict get $slack $pin]}]
            foreach name {launch path capture hold} {
                if {[dict exists [set $name] $pin]} {
                    lappend values($name) [dict get [set $name] $pin]
                }
            }
        }
        if {$unchecked} {
            lappend unchecked_list [format "  %-26s %d" $label $unchecked]
        }
        if {![llength $values(deficit)]} {
            puts [format "%s %9d" [column $label] 0]
            continue
        }
        set short 0
        set needed 0
        foreach deficit $values(deficit) {
            if {$deficit > 0} {
                incr short
                incr needed [expr {int(ceil($deficit / $hb_delay))}]
            }
        }
        puts [format "%s %9d %6d %7.0f %7.0f %8.0f %6.0f %8.1f %7.1f %6d" [column $label] \
            [llength $values(deficit)] $short [median $values(launch)] [median $values(path)] \
            [median $values(capture)] [median $values(hold)] [median $values(deficit)] \
            [tcl::mathfunc::max {*}$values(deficit)] $needed]
    }
    if {[llength $unchecked_list]} {
        puts "endpoints without a hold check in $mode, left out above:"
        puts [join $unchecked_list "\n"]
    }

    # The bank pins that no buffer feeds
    set bank_slacks {}
    dict for {pin value} $slack {
        if {[dict exists $banks [file dirname $pin]]} {
            lappend bank_slacks $value
        }
    }
    if {[llength $bank_slacks]} {
        puts [format "bank input pins with a hold check: %d, worst slack %.1f ps" [llength $bank_slacks] \
            [tcl::mathfunc::min {*}$bank_slacks]]
    }
}
