# Ahead of global routing: layer reserve and the scan enable tree

if {[info exists ::env(BANK_LAYER_ADJUSTMENT)]} {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        $::env(BANK_LAYER_ADJUSTMENT)
}

# The constraints hold scan_en low, so placement and the tree builder took its net for a constant
# and left every scan enable pin on a few buffers. Its slew and load are repaired here, before
# any wire is routed.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
