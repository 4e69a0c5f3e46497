# Global-route load of the plain channel under P3

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

set block [ord::get_db_block]
set bank3 [$block findInst u_bank3]
set south [[$bank3 getBBox] yMin]
foreach blockage [$block getBlockages] {
    if {[[$blockage getBBox] yMax] == $south} {
        set channel [$blockage getBBox]
    }
}
set middle [expr {([$channel xMin] + [$channel xMax]) / 2}]
puts "channel: ([ord::dbu_to_microns [$channel xMin]], [ord::dbu_to_microns [$channel yMin]])\
    ([ord::dbu_to_microns [$channel xMax]], [ord::dbu_to_microns [$channel yMax]]) um"

# Nets with a route guide in the channel, and those that cross its middle on each layer
set nets {}
set crossing {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[$box xMax] <= [$channel xMin] || [$box xMin] >= [$channel xMax]} continue
        if {[$box yMax] <= [$channel yMin] || [$box yMin] >= [$channel yMax]} continue
        dict set nets [$net getName] 1
        if {[$box xMin] < $middle && [$box xMax] > $middle} {
            dict set crossing [[$guide getLayer] getName] [$net getName] 1
        }
    }
}
puts "nets routed through the channel: [dict size $nets]"

# Tracks across the channel on each horizontal signal layer
set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set tracks_total 0
set crossing_total 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] == 0 || [$layer getRoutingLevel] > $top_level} continue
    if {[$layer getDirection] ne "HORIZONTAL"} continue
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} continue
    set tracks 0
    foreach y [$grid getGridY] {
        if {$y > [$channel yMin] && $y < [$channel yMax]} { incr tracks }
    }
    set name [$layer getName]
    set used [expr {[dict exists $crossing $name] ? [dict size [dict get $crossing $name]] : 0}]
    if {$tracks == 0 && $used == 0} continue
    puts [format "  %-3s %4d tracks, %4d nets across the middle" $name $tracks $used]
    incr tracks_total $tracks
    incr crossing_total $used
}
puts [format "  all %4d tracks, %4d nets across the middle" $tracks_total $crossing_total]

# Overflow at the end of global routing, from the router's own log
set log [open $::env(LOG_DIR)/5_1_grt.log]
set text [read $log]
close $log
if {![regexp {Final congestion report:.*?\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} \
        $text -> max_h max_v overflow]} {
    utl::error FLW 971 "no final congestion report in 5_1_grt.log"
}
puts "global-route overflow: $overflow"

# Congested global-route cells inside the channel. The router writes the report only while
# overflow is left, and the make rule removes an old one first.
set report $::env(REPORTS_DIR)/congestion.rpt
set inside 0
set all 0
if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)} \
                $line -> x0 y0 x1 y1]} continue
        incr all
        set x0 [ord::microns_to_dbu $x0]
        set x1 [ord::microns_to_dbu $x1]
        set y0 [ord::microns_to_dbu $y0]
        set y1 [ord::microns_to_dbu $y1]
        if {$x1 > [$channel xMin] && $x0 < [$channel xMax] && $y1 > [$channel yMin] && $y0 < [$channel yMax]} {
            incr inside
        }
    }
    close $file
}
puts "congested global-route cells: $all, in the channel: $inside"

# Slack on the global routes
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "hold buffers: [llength [get_cells -quiet hold*]]"
report_worst_slack -max
report_tns -max
foreach corner {slow typical fast} {
    puts "hold at $corner"
    report_checks -path_delay min -corner $corner -group_path_count 3 -format end
}
report_tns -min
report_clock_skew -setup -corner slow
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
