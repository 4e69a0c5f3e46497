# Parasitics of a routed level for the hand-off

set design $::env(HANDOFF_DESIGN)
set out $::env(HANDOFF_OUT)
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
    utl::error FLW 940 "$::env(HANDOFF_ODB) holds [$block getName], not $design"
}

# Extraction
# The kit has one set of OpenRCX rules for all corners, so the three files hold the same figures.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/${design}_slow.spef
file copy -force $out/${design}_slow.spef $out/${design}_typical.spef
file copy -force $out/${design}_slow.spef $out/${design}_fast.spef
file delete -force $design.totCap
