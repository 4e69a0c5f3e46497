# Views of the bank for the top: Liberty at one corner, and the LEF

set views $::env(ABSTRACT_OUT)
set corner $::env(CORNER_NAME)
set stage $::env(ABSTRACT_STAGE)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach library $::env(CORNER_LIBS) {
    read_liberty $library
}
set results $::env(ABSTRACT_RESULTS)
read_db $results/$stage.odb

# A routed bank is timed through its own tree and extracted wires, a placed one with ideal clocks.
set timing_views 1
if {$stage in {6_final 7_eco}} {
    set ::clock_tree_built 1
    read_sdc constraints/eresma_bank.func.sdc
    read_spef $results/$stage.spef
    set_propagated_clock [all_clocks]
} else {
    read_sdc constraints/eresma_bank.func.sdc
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
}

# The functional constraints hold scan_en low, which would leave it no arc. The top times it in
# shift, so the view is written with it free.
unset_case_analysis [get_ports scan_en]

# write_timing_model gives no arc to registers of a clock generated inside the block, so the
# AXI4-Lite ports would have none. The view drops clk_axi, and those registers are timed from clk
# through their gate. Their arcs then count from every clk edge, and the top's own clk_axi
# constraints say which edges launch and capture.
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        delete_generated_clock $clock
    }
}

# The top derates the block as one cell, so the view leaves out our own derates.
unset_timing_derate
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name eresma_bank_$corner $views/eresma_bank_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/eresma_bank.lef
}
