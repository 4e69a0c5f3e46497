# Power grid of the top level: rails and M5 to M7 straps over the top's own logic, and an M8/M9
# mesh over the whole L that feeds the banks through their M7 straps

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
source $::env(TOP_FLOW)/straps.tcl
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_straps width] \
    -spacing [dict get $m5_straps spacing] -pitch [dict get $m5_straps pitch] \
    -offset [dict get $m5_straps offset]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416 -pitch 10.8 -offset 2.0

# Mesh
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 8.0 -offset 2.0

# The kit's deck wants V6 cuts 45 nm apart and pdngen packs them at 34, so M6 to M7 takes a
# cut pitch of its own, as in the banks. The default M8 to M9 array fails the GDS check too.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Banks join the mesh through their own M7 straps
define_pdn_grid -name banks -voltage_domains CORE -macro -cells eresma_bank -halo {0 0 0 0}
add_pdn_connect -grid banks -layers {M7 M8}

# Ring macros have their supply on M4 rails
define_pdn_grid -name rings -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid rings -layers {M4 M5}

# Plain channels hold no cells, so they get no M5 and M6 straps and leave M6 to the buses. A
# temporary obstruction keeps the straps out while ORFS builds the grid, and the hook after the
# grid removes it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} continue
    foreach layer_name {M5 M6} {
        odb::dbObstruction_create $block [$tech findLayer $layer_name] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
