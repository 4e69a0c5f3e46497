# Clock tree of the top level: arrivals by group, skew, and slack at both corners

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_propagated_clock [all_clocks]

# Clock wires as the tree builder saw them, on M5
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Arrival at every clock pin at the slow corner, grouped by the net or gate that feeds the group
proc clock_root {pin} {
    set net [get_nets -of_objects $pin]
    while 1 {
        set drivers [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $drivers] == 0} {
            return "port"
        }
        set cell [get_cells -of_objects [lindex $drivers 0]]
        if {[string match ICG* [get_property $cell ref_name]]} {
            return [get_full_name $cell]
        }
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
}

set groups {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "is_clock == 1"] {
    dict lappend groups [clock_root $pin] [get_full_name $pin]
}
foreach cell [get_cells -filter "ref_name == eresma_bank || ref_name == fakeregfile_128x64"] {
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
        dict lappend groups [get_property $cell ref_name] [get_full_name $pin]
    }
}

proc arrival {pin} {
    set time [get_property [get_pins $pin] arrival_max_rise]
    return [expr {[string is double -strict $time] && abs($time) < 1e6 ? $time : ""}]
}

puts [format "%-60s %6s %8s %8s %8s" group pins "min ps" "mean ps" "max ps"]
set all {}
dict for {group pins} $groups {
    set values [lsort -real [lsearch -all -inline -not -exact [lmap pin $pins {arrival $pin}] {}]]
    if {![llength $values]} {
        puts [format "%-60s %6d no arrival" $group [llength $pins]]
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-60s %6d %8.1f %8.1f %8.1f" $group [llength $values] [lindex $values 0] $mean [lindex $values end]]
    if {$group ni {eresma_bank fakeregfile_128x64}} {
        lappend all {*}$values
    }
}
set all [lsort -real $all]
puts [format "registers: %d clock pins, arrival %.1f to %.1f ps, spread %.1f ps" [llength $all] \
    [lindex $all 0] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}]]

report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast

# Hold buffers, by the resizer's names, and hold at each corner
set hold_buffers [llength [get_cells -quiet hold*]]
puts "hold buffers: $hold_buffers"
foreach corner {slow typical fast} {
    puts "hold at $corner"
    report_checks -path_delay min -corner $corner -group_path_count 3 -format end
}

# Slack with the tree, before global routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
