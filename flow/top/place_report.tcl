# Placed timing, utilization and cell counts of the top level at the slow corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
source $::env(TOP_FLOW)/../common/cell_report.tcl

# Cells
set synthesized [odb::dbDatabase_create]
odb::read_db $synthesized $::env(RESULTS_DIR)/1_synth.odb
report_cell_counts "synthesized" [[$synthesized getChip] getBlock]
report_cell_counts "placed" [ord::get_db_block]

# Utilization of the rows that the top's own logic may use
set block [ord::get_db_block]
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
puts [format "rows %.0f um2, standard cells %.0f um2, utilization %.1f%%" \
    [expr {$row_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}] [expr {100 * $cell_area / $row_area}]]

# Setup at the slow corner
report_worst_slack -max
report_tns
report_checks -path_delay max -corner slow -group_path_count 20 -format end
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 1

# Depth of the worst paths, in cells between launch and capture
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 30 -sort_by_slack] {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[catch {get_cells -of_objects $pin} cell]} continue
        lappend cells [get_name $cell]
    }
    set depth [expr {[llength [lsort -unique $cells]] - 2}]
    puts [format "%8.1f ps  depth %2d  %s -> %s" [get_property $path slack] $depth \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Hold, before the tree
report_worst_slack -min
