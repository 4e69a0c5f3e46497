# Views of the placed bank for the top: Liberty at one corner, and the LEF

set build build/bank/$::env(VARIANT)
set corner $::env(CORNER_NAME)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach library $::env(CORNER_LIBS) {
    read_liberty $library
}
read_db $build/results/3_place.odb
set timing_views 1
read_sdc constraints/eresma_bank.func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# The top derates the block as one cell, so the view leaves out our own derates.
unset_timing_derate
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name eresma_bank_$corner $build/abstract/eresma_bank_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/abstract/eresma_bank.lef
}
