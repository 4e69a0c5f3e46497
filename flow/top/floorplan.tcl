# L outline of the top level and its pins

source $::env(TOP_FLOW)/outline.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set notch [list [expr {$width / 2}] [expr {$height / 2}] $width $height]

# Notch for the micro-op cache
remove_rows_in $notch
create_blockage -region [lmap value $notch {expr {[ord::dbu_to_microns $value]}}]

# The obstructions stop one clearance short of the notch edges, where the lookup pins sit.
set clearance [ord::microns_to_dbu 0.05]
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] == 0} continue
    odb::dbObstruction_create $block $layer \
        [expr {[lindex $notch 0] + $clearance}] [expr {[lindex $notch 1] + $clearance}] \
        [lindex $notch 2] [lindex $notch 3]
}

# Pins
source $::env(TOP_PIN_ORDER)

set bank_master [[ord::get_db] findMaster eresma_bank]
set column_width [expr {$width - 3 * [$bank_master getWidth] - 2 * [channel_width]}]
set margin [ord::microns_to_dbu 1.0]
set corner_offset [ord::microns_to_dbu 1.0]
set lookup_pitch [ord::microns_to_dbu 0.192]

# The M5 pins keep clear of the M5 supply straps, which run to the die's south edge and to the
# notch's edge. A pin under a strap faced the strap's end 0.056 um away on the same layer, and the
# router could not reach it without breaking the end-of-line and spacing rules.
source $::env(TOP_FLOW)/straps.tcl
set strap_start [expr {[dict get $m5_straps offset] - [dict get $m5_straps width] / 2.0}]
set strap_end [expr {$strap_start + 2 * [dict get $m5_straps width] + [dict get $m5_straps spacing]}]
set strap_clearance [expr {[dict get $m5_straps spacing] + 0.012}]
set m5_avoid [list [ord::microns_to_dbu [dict get $m5_straps pitch]] \
    [ord::microns_to_dbu [expr {$strap_start - $strap_clearance}]] \
    [ord::microns_to_dbu [expr {$strap_end + $strap_clearance}]]]

foreach {edge ports} $pin_order {
    set ports [expand_ports $ports]
    set count [llength $ports]
    switch $edge {
        west {
            set pitch [expr {double($height - 2 * $margin) / ($count - 1)}]
            place_edge_pins $ports M4 0 $margin 0 $pitch 1 0
        }
        south {
            set pitch [expr {double($column_width - 2 * $margin) / ($count - 1)}]
            place_edge_pins $ports M5 $margin 0 $pitch 0 0 1 $m5_avoid
        }
        notch_vertical {
            place_edge_pins $ports M4 [lindex $notch 0] [expr {[lindex $notch 1] + $corner_offset}] \
                0 $lookup_pitch -1 0
        }
        notch_horizontal {
            place_edge_pins $ports M5 [expr {[lindex $notch 0] + $corner_offset}] [lindex $notch 1] \
                $lookup_pitch 0 0 -1 $m5_avoid
        }
    }
}

write_pin_placement $::env(RESULTS_DIR)/eresma_btb.pins.tcl
