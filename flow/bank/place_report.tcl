# Placed timing, area and cell counts of the bank at the slow corner

set build build/bank/$::env(VARIANT)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach library $::env(CORNER_LIBS) {
    read_liberty $library
}
read_db $build/results/3_place.odb
read_sdc constraints/eresma_bank.func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
source flow/common/cell_report.tcl

# Cells
set synthesized [odb::dbDatabase_create]
odb::read_db $synthesized $build/results/1_synth.odb
report_cell_counts "synthesized" [[$synthesized getChip] getBlock]
report_cell_counts "placed" [ord::get_db_block]
report_design_area

# Timing at SS, clocks ideal
report_worst_slack -max
report_wns
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_worst_slack -min
check_setup -verbose
