# Bank and ring macro placement

source $::env(TOP_FLOW)/outline.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set gap [channel_width]

set banks [instances_of eresma_bank]
if {[llength $banks] != 4} {
    utl::error FLW 901 "expected four eresma_bank instances, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]

# The spine between the bottom row and the notch is a plain channel under P3, so it may not
# grow past the channel width.
set spine [expr {$height / 2 - $bank_height}]
if {$spine > $gap || $spine < 0} {
    utl::error FLW 902 "spine of [ord::dbu_to_microns $spine] um between the bottom row and the\
        notch: the outline does not fit the bank height"
}

# P0, P1 and P2 in a row at the east end of the bottom half
set x [expr {($width - $bank_width) / $site_width * $site_width}]
foreach bank [lreverse [lrange $banks 0 2]] {
    place_macro -macro_name [$bank getName] -orientation R0 -exact \
        -location [list [ord::dbu_to_microns $x] 0]
    set x [expr {$x - $gap - $bank_width}]
}

# P3 above P0 and P1, one channel short of the notch
set bank3 [lindex $banks 3]
set bank3_x [expr {($width / 2 - $gap - $bank_width + $site_width - 1) / $site_width * $site_width}]
place_macro -macro_name [$bank3 getName] -orientation R0 -exact \
    -location [list [ord::dbu_to_microns $bank3_x] [ord::dbu_to_microns [expr {$height / 2}]]]

# Plain channels: between the banks of the bottom row, and between P3 and the bottom row. The
# gaps in the row reach up to the row halo, so no stub of a row is left between two halos.
set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
set channels {}
foreach west [lrange $banks 0 1] east [lrange $banks 1 2] {
    lappend channels [list [[$west getBBox] xMax] 0 [[$east getBBox] xMin] [expr {$bank_height + $halo}]]
}
lappend channels [list $bank3_x $bank_height [expr {$bank3_x + $bank_width}] [expr {$height / 2}]]
foreach channel $channels {
    remove_rows_in $channel
    create_blockage -region [lmap value $channel {ord::dbu_to_microns $value}]
}

# Ring macros back to back in the middle of the west column: the west pair faces the
# compactor and the east pair, mirrored, faces the dispatcher.
set column_width [[[lindex $banks 0] getBBox] xMin]
set rings [instances_of fakeregfile_128x64]
set ring_master [[lindex $rings 0] getMaster]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set center_x [expr {$column_width / 2 / $site_width * $site_width}]
set center_y [expr {$height / 2 / $row_height * $row_height}]
set ring_width [$ring_master getWidth]
set ring_height [$ring_master getHeight]
set slots [list \
    [list [expr {$center_x - $ring_width}] [expr {$center_y - $ring_height}] R0] \
    [list [expr {$center_x - $ring_width}] $center_y R0] \
    [list $center_x [expr {$center_y - $ring_height}] MY] \
    [list $center_x $center_y MY]]
foreach ring $rings slot $slots {
    lassign $slot ring_x ring_y orient
    place_macro -macro_name [$ring getName] -orientation $orient -exact \
        -location [list [ord::dbu_to_microns $ring_x] [ord::dbu_to_microns $ring_y]]
}
