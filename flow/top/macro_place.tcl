# Bank and ring macro placement

source $::env(TOP_FLOW)/outline.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set gap [channel_width]

# Banks stand on the site grid and on the M5 tracks, so their M5 pins line up with our tracks.
set m5_pitch [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] 2]
set bank_grid $site_width
while {$bank_grid % $m5_pitch} {
    incr bank_grid $site_width
}

set banks [instances_of eresma_bank]
if {[llength $banks] != 4} {
    utl::error FLW 901 "expected four eresma_bank instances, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set row_y [[$block getCoreArea] yMin]
set row_top [expr {$row_y + $bank_height}]

# The spine between the bottom row and the notch is a plain channel under P3, so it may not
# grow past the channel width.
set spine [expr {$height / 2 - $row_top}]
if {$spine > $gap || $spine < 0} {
    utl::error FLW 902 "spine of [ord::dbu_to_microns $spine] um between the bottom row and the\
        notch: the outline does not fit the bank height"
}

# P0, P1 and P2 in a row at the east end of the bottom half, each channel rounded down
set x [expr {($width - $bank_width) / $bank_grid * $bank_grid}]
foreach bank [lreverse [lrange $banks 0 2]] {
    place_macro -macro_name [$bank getName] -orientation R0 -exact \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $row_y]]
    set x [expr {($x - $gap - $bank_width + $bank_grid - 1) / $bank_grid * $bank_grid}]
}

# P3 above P0 and P1, one channel short of the notch
set bank3 [lindex $banks 3]
set bank3_x [expr {($width / 2 - $gap - $bank_width + $bank_grid - 1) / $bank_grid * $bank_grid}]
place_macro -macro_name [$bank3 getName] -orientation R0 -exact \
    -location [list [ord::dbu_to_microns $bank3_x] [ord::dbu_to_microns [expr {$height / 2}]]]

# Plain channels: between the banks of the bottom row, and between P3 and the bottom row. The
# gaps in the row reach up to the row halo, so no stub of a row is left between two halos.
set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
set channels {}
foreach west [lrange $banks 0 1] east [lrange $banks 1 2] {
    lappend channels [list [[$west getBBox] xMax] $row_y [[$east getBBox] xMin] [expr {$row_top + $halo}]]
}
lappend channels [list $bank3_x $row_top [expr {$bank3_x + $bank_width}] [expr {$height / 2}]]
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
set m4_pitch [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] 2]
set ring_grid $row_height
while {$ring_grid % $m4_pitch} {
    incr ring_grid $row_height
}
set center_y [expr {$height / 2 / $ring_grid * $ring_grid}]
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

