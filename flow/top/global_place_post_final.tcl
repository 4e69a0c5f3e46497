# Final top, after global placement: removes the partial placement blockage that
# pdn_channels_final.tcl made at the channel's corner (TOP_CORNER_KEEPOUT, in um), then the
# base's hook

set keepout [lmap value $::env(TOP_CORNER_KEEPOUT) {ord::microns_to_dbu $value}]
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
if {$removed != 1} {
    error "global_place_post_final: found $removed blockages at $::env(TOP_CORNER_KEEPOUT), expected 1"
}

source $::env(TOP_FLOW)/global_place_post.tcl
