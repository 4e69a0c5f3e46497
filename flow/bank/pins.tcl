# Bank pins on the north edge, in the order of the pin-order file

source $::env(BANK_PIN_ORDER)

set block [ord::get_db_block]
set pin_layer [[ord::get_db_tech] findLayer M5]

# Expand buses
set groups {}
foreach {group members} $pin_order {
    set names {}
    foreach member $members {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $member -> bus first last]} {
            for {set bit $first} {$bit <= $last} {incr bit} {
                lappend names "$bus\[$bit\]"
            }
        } else {
            lappend names $member
        }
    }
    lappend groups $names
}

# Every signal port exactly once
set listed [concat {*}$groups]
if {[llength [lsort -unique $listed]] != [llength $listed]} {
    utl::error FLW 910 "pin order lists a port twice"
}
foreach name $listed {
    if {[$block findBTerm $name] eq "NULL"} {
        utl::error FLW 911 "pin order names $name, which the bank does not have"
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact $listed [$bterm getName]] < 0} {
        utl::error FLW 912 "port [$bterm getName] is missing from the pin order"
    }
}

# Pitch on the M5 tracks
# The clock pin stands at the middle of the edge, so the lookup groups on either side of it face
# the logic between the tags and not the tag macros. Groups are parted by two empty slots, the
# pitch is the widest that fits, and the row keeps 2 um clear of each corner.
set die [$block getDieArea]
set grid [$block findTrackGrid $pin_layer]
set track_x [lindex [$grid getGridX] 0]
set track_pitch [expr {[lindex [$grid getGridX] 1] - $track_x}]
set slots {}
foreach names $groups {
    if {[llength $slots]} {
        lappend slots {} {}
    }
    lappend slots {*}$names
}
set clock_slot [lsearch -exact $slots clk]
set widest_side [expr {max($clock_slot, [llength $slots] - 1 - $clock_slot)}]
set half_span [expr {[$die dx] / 2 - [ord::microns_to_dbu 2.0]}]
set pitch [expr {$half_span / $widest_side / $track_pitch * $track_pitch}]
if {$pitch < 4 * $track_pitch} {
    utl::error FLW 913 "north edge too short for [llength $listed] pins"
}
set middle [expr {[$die xMin] + [$die dx] / 2}]
set start [expr {$middle - $clock_slot * $pitch}]
set start [expr {$track_x + ($start - $track_x) / $track_pitch * $track_pitch}]

# Placement
set pin_top [ord::dbu_to_microns [$die yMax]]
set x $start
foreach name $slots {
    if {$name ne ""} {
        place_pin -pin_name $name -layer M5 -location [list [ord::dbu_to_microns $x] $pin_top] \
            -pin_size {0.024 0.48} -force_to_die_boundary
    }
    incr x $pitch
}
utl::info FLW 914 "placed [llength $listed] pins on the north edge at a pitch of [ord::dbu_to_microns $pitch] um"
