# ECO edit: a repeater halfway along the routed wire to each pin that is still near the slew limit
#
# Sourced in a repair session of flow/common/eco.tcl after flow/common/eco_slew_upsize.tcl. A
# larger driver does not help where the wire itself is the cause: on the base top, the third ECO
# round's routing, which routes every signal net afresh, laid the net from the repeater wire9836
# (already a BUFx24) at (214, 110) um to wire6526/A at (61, 68) um along the channel under the
# notch, 124 um of it on M2, and that pin read 334.7 ps at SS against the limit of 320
# (top-base-trial-4). Here each cell input pin whose slew at any loaded corner exceeds
# ECO_SPLIT_SLEW ps (300 by default, 20 under the limit, since the wires are routed again) and
# whose driver stands more than ECO_SPLIT_MIN_REACH um away (60 by default, Manhattan) gets a
# repeater of its own (ECO_SPLIT_BUFFER, a BUFx12f_ASAP7_75t_R by default): it takes only that
# pin from the net, and is placed on the routed wire where the Manhattan distances to the driver
# and to the pin are most nearly equal, so that each half carries about half the wire. The
# route step legalizes it and routes both nets again. Each pin is named with what was done to it.

set split_slew 300.0
if {[info exists ::env(ECO_SPLIT_SLEW)]} {
    set split_slew $::env(ECO_SPLIT_SLEW)
}
set split_reach 60.0
if {[info exists ::env(ECO_SPLIT_MIN_REACH)]} {
    set split_reach $::env(ECO_SPLIT_MIN_REACH)
}
set split_master_name BUFx12f_ASAP7_75t_R
if {[info exists ::env(ECO_SPLIT_BUFFER)]} {
    set split_master_name $::env(ECO_SPLIT_BUFFER)
}
set split_master [[ord::get_db] findMaster $split_master_name]
if {$split_master eq "NULL"} {
    utl::error FLW 970 "split buffer $split_master_name not found"
}

# Centre of an instance's pin in database units
proc split_pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Segments of a routed net, {x0 y0 x1 y1} in database units, from its wire's paths
proc split_segments {net} {
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        return {}
    }
    set segments {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    while {1} {
        set op [$decoder next]
        # 12 ends the wire; 0 to 2 start a path, a junction or a short; 4 and 5 are points
        if {$op == 12} {
            break
        }
        if {$op <= 2} {
            set last {}
        }
        if {$op == 4 || $op == 5} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne "" && $point ne $last} {
                lappend segments [concat $last $point]
            }
            set last $point
        }
        # a via keeps the path at its point
    }
    return $segments
}

# The point of the segments where the Manhattan distances to a and b are most nearly equal, the
# shorter detour first; sampled every 0.5 um along each segment
proc split_half_point {segments a b} {
    lassign $a ax ay
    lassign $b bx by
    set best {}
    set best_key {}
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set steps [expr {max(1, int($length / 500))}]
        for {set i 0} {$i <= $steps} {incr i} {
            set x [expr {$x0 + ($x1 - $x0) * $i / $steps}]
            set y [expr {$y0 + ($y1 - $y0) * $i / $steps}]
            set da [expr {abs($x - $ax) + abs($y - $ay)}]
            set db [expr {abs($x - $bx) + abs($y - $by)}]
            set key [list [expr {abs($da - $db)}] [expr {$da + $db}]]
            if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
                    ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
                set best [list $x $y]
                set best_key $key
            }
        }
    }
    return $best
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set split_count 0
set split_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq ""} continue
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        set pin [sta::find_pin [string map {[ \\[ ] \\]} $pin_name]]
        if {$pin eq "NULL" || $pin eq ""} continue
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $split_slew} continue
        lappend split_rows [list $iterm $pin_name $slew]
    }
}
utl::info FLW 971 "[llength $split_rows] cell input pins over $split_slew ps of slew"
foreach row $split_rows {
    lassign $row iterm pin_name slew
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver $other
        }
    }
    if {$driver eq ""} {
        utl::warn FLW 972 [format "%s: %.1f ps, its net %s has no cell driver, left as it is" \
            $pin_name $slew [$net getName]]
        continue
    }
    set from [split_pin_point $driver]
    set to [split_pin_point $iterm]
    set reach [expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / double($dbu)}]
    if {$reach <= $split_reach} {
        utl::info FLW 973 [format "%s: %.1f ps, driver %s %.1f um away, left as it is" \
            $pin_name $slew [[$driver getInst] getName] $reach]
        continue
    }
    set point [split_half_point [split_segments $net] $from $to]
    if {$point eq ""} {
        # an unrouted net: halfway between the pins
        set point [list [expr {([lindex $from 0] + [lindex $to 0]) / 2}] [expr {([lindex $from 1] + [lindex $to 1]) / 2}]]
    }
    lassign [eco_names eco_slew_split_ eco_slew_split_net_] split_name split_net_name
    set split [odb::dbInst_create $block $split_master $split_name]
    set split_net [odb::dbNet_create $block $split_net_name]
    [$split findITerm A] connect $net
    [$split findITerm Y] connect $split_net
    $iterm disconnect
    $iterm connect $split_net
    $split setLocation [expr {[lindex $point 0] - [$split_master getWidth] / 2}] \
        [expr {[lindex $point 1] - [$split_master getHeight] / 2}]
    $split setPlacementStatus PLACED
    incr split_count
    utl::info FLW 974 [format "%s: %.1f ps, driver %s %.1f um away, now behind %s at (%.1f, %.1f) um" \
        $pin_name $slew [[$driver getInst] getName] $reach $split_name \
        [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]]
}
utl::info FLW 975 "$split_count repeaters added for slew"
