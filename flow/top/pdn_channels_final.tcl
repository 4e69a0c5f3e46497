# Final top, after the grid: the base's hook, then a partial placement blockage at the corner of
# the channel between bank 1 and the notch, under the lookup pins (TOP_CORNER_KEEPOUT, in um).
# Global placement packed that corner on the final top, and its global routing stopped with 125
# overflows, 113 of them on M6 in a strip at x 223 to 225 um, y 100 to 111 um
# (top-final-groute-3). With the corner held at half density during global placement it routed
# globally with 0 overflow (top-final-groute-4). The blockage is made here, after the tap cells:
# made with the floorplan, it left 28 tap cells that the legalizer could not place.
# global_place_post_final.tcl removes it again, so the repair and legalization after global
# placement see no blockage there.

source $::env(TOP_FLOW)/pdn_channels.tcl

create_blockage -region $::env(TOP_CORNER_KEEPOUT) -max_density 50
