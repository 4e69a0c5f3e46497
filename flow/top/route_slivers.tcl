# Top ECO edit: routing obstructions in the slivers between the banks and the die's south and east
# edges
#
# Banks 0, 1 and 2 stand one row (0.27 um) above the die's south edge, and bank 2 0.378 um short
# of its east edge. The banks' views obstruct M1 to M7, so these slivers hold a few tracks each
# and no cell, and the only nets that use them are detours: the routers took nets from the banks'
# pins at the spine under the notch down a channel, along the south sliver under the banks and
# back up, several hundred um for a pin 40 um from its sink. The first ECO round's fresh routing
# of the final top laid bank 1's lookup_target[2] so (86.9 fF, -215.2 ps at SS, top-final-eco-14),
# and the repair cannot buffer a net that a bank's pin drives; the flow's global routing laid two
# of bank 0's lookup_target nets of the base so (-110.8 ps, top-base-groute-6) and the repair's
# wire-buffer chains along bank 0's AXI read data of the final (top-final-route-4).
# Here M1 to M7 are obstructed in the south sliver east of the last south pin and in the east
# sliver beside the eastmost bank, so that the routers keep such nets in the channels; the
# rounds hold back less of each layer for it (TOP_ECO_LAYER_ADJUSTMENT in flow/top/top.mk). The
# edit is made once; the obstructions stay in the database for the later rounds.

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "eresma_bank"} {
        lappend banks $inst
    }
}
if {[llength $banks] != 4} {
    utl::error FLW 996 "route_slivers: found [llength $banks] banks, expected 4"
}

# The south sliver: from the die's south edge to the lowest bank's south edge, east of every
# south pin with 1 um to spare. The east sliver: beside the eastmost bank, up to its north edge.
set bank_south [lindex [lsort -integer [lmap inst $banks {expr {[[$inst getBBox] yMin]}}]] 0]
set east_bank [lindex [lsort -integer -decreasing -command {apply {{a b} {
    expr {[[$a getBBox] xMax] - [[$b getBBox] xMax]}}}} $banks] 0]
set obstructed_layers {M1 M2 M3 M4 M5 M6 M7}
set south_pins_end [$die xMin]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        if {[$box yMin] < $bank_south && [$box xMax] > $south_pins_end} {
            set south_pins_end [$box xMax]
        }
    }
}
set slivers [list \
    [list [expr {$south_pins_end + $dbu}] [$die yMin] [$die xMax] $bank_south] \
    [list [[$east_bank getBBox] xMax] [$die yMin] [$die xMax] [[$east_bank getBBox] yMax]]]

# No pin shape on M1 to M7 may stand in either sliver
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ni $obstructed_layers} continue
            foreach sliver $slivers {
                lassign $sliver x0 y0 x1 y1
                if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                    utl::error FLW 997 "route_slivers: pin [$bterm getName] stands in the sliver $sliver"
                }
            }
        }
    }
}

set tech [[ord::get_db] getTech]
set made 0
foreach sliver $slivers {
    lassign $sliver x0 y0 x1 y1
    if {$x1 - $x0 <= 0 || $y1 - $y0 <= 0} {
        utl::error FLW 998 "route_slivers: empty sliver $sliver"
    }
    foreach layer_name $obstructed_layers {
        set layer [$tech findLayer $layer_name]
        set found 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box getTechLayer] eq $layer && [$box xMin] == $x0 && [$box yMin] == $y0 &&
                [$box xMax] == $x1 && [$box yMax] == $y1} {
                set found 1
            }
        }
        if {!$found} {
            odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
            incr made
        }
    }
    utl::info FLW 999 [format "route_slivers: (%.3f, %.3f) to (%.3f, %.3f) um on M1 to M7" \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
utl::info FLW 999 "route_slivers: $made obstructions made"
