# Tag and target macros of the two halves

# Half 0 stands at the west edge and half 1 at the east edge. The target macro of a half lies
# flush with the core's corner, and its tag macro stands beside it, flush with the north edge,
# behind a 4.32 um channel that the halos keep free of rows. Pins face the logic, so the west
# macros are mirrored. The channel carries the target pins that face the tag's back up to M5
# and M6 over the tag, and the target read data faces the rows below the tag directly.
set channel 4.32

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# place_macro moves pins onto the M4 tracks, so the macros are put on a track inside the core.
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set track_pitch [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]

# Macros by instance name
set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {fakeram_256x64 fakeram_256x128}} continue
    if {![regexp {half_gen\\?\[(\d)\\?\]} [$inst getName] -> half]} {
        utl::error FLW 920 "macro [$inst getName] belongs to no half"
    }
    if {[dict exists $macros $half $master]} {
        utl::error FLW 921 "half $half has two $master macros"
    }
    dict set macros $half $master $inst
}
foreach half {0 1} {
    foreach master {fakeram_256x64 fakeram_256x128} {
        if {![dict exists $macros $half $master]} {
            utl::error FLW 922 "half $half has no $master macro"
        }
    }
}

# Placement
foreach half {0 1} {
    set target [dict get $macros $half fakeram_256x128]
    set tag [dict get $macros $half fakeram_256x64]
    set target_width [ord::dbu_to_microns [[$target getMaster] getWidth]]
    set tag_width [ord::dbu_to_microns [[$tag getMaster] getWidth]]
    set tag_height [ord::dbu_to_microns [[$tag getMaster] getHeight]]
    set target_bottom [expr {ceil($core_bottom / $track_pitch) * $track_pitch}]
    set tag_bottom [expr {floor(($core_top - $tag_height) / $track_pitch) * $track_pitch}]

    if {$half == 0} {
        set orientation MY
        set target_left $core_left
        set tag_left [expr {$core_left + $target_width + $channel}]
    } else {
        set orientation R0
        set target_left [expr {$core_right - $target_width}]
        set tag_left [expr {$target_left - $channel - $tag_width}]
    }

    place_macro -macro_name [$target getName] -orientation $orientation \
        -location [list $target_left $target_bottom]
    place_macro -macro_name [$tag getName] -orientation $orientation \
        -location [list $tag_left $tag_bottom]
}
