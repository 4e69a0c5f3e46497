# ECO edit: split long high-fanout data nets into local groups, each with a buffer of its own

# On the routed bank the worst setup paths end on nets of 36 to 104 loads that fan a chosen way
# out to the pseudo-LRU's set groups. Their drivers meet the slew limit at the pin, but the
# routed wire spreads the loads over most of a half, and the far loads arrive 70 to 120 ps after
# the driver with up to 370 ps of slew. Repair on extracted wires put one buffer in series with
# such a net (its new net has no wire until it is routed), which fixed the slew and cost 49 ps.
# Here each such net keeps its driver, and its loads are split by location into groups of about
# ECO_FANOUT_GROUP, each driven by a buffer at the group's centre, so that each long wire carries
# a few loads and each group's wire is short. The repair that follows sizes the new buffers on
# estimated wires.
#
# A net is split when it has at least ECO_FANOUT_MIN loads and its far loads arrive at least
# ECO_FANOUT_WIRE ps after its driver, and either its slack is below ECO_FANOUT_SLACK ps or a load
# sees more than ECO_FANOUT_SLEW ps of slew. Nets with a port, a clock, or a constant are left.

set fanout_min $::env(ECO_FANOUT_MIN)
set fanout_group $::env(ECO_FANOUT_GROUP)
set fanout_wire $::env(ECO_FANOUT_WIRE)
set fanout_slack $::env(ECO_FANOUT_SLACK)
set fanout_slew $::env(ECO_FANOUT_SLEW)
set fanout_master [[ord::get_db] findMaster $::env(ECO_FANOUT_BUFFER)]
if {$fanout_master eq "NULL"} {
    utl::error FLW 980 "ECO_FANOUT_BUFFER $::env(ECO_FANOUT_BUFFER) is not in the libraries"
}

proc fanout_pin {iterm} {
    sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc fanout_arrival {pin} {
    set worst ""
    foreach property {arrival_max_rise arrival_max_fall} {
        set value [get_property $pin $property]
        if {$value eq "" || abs($value) > 1e20} continue
        if {$worst eq "" || $value > $worst} {
            set worst $value
        }
    }
    return $worst
}

proc fanout_location {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nets to split
set fanout_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] <= $fanout_min} continue
    set driver ""
    set loads {}
    foreach iterm $iterms {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] < $fanout_min} continue
    set clocked 0
    foreach iterm $loads {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
            set clocked 1
        }
    }
    if {$clocked} continue
    set driver_pin [fanout_pin $driver]
    set driver_arrival [fanout_arrival $driver_pin]
    if {$driver_arrival eq ""} continue
    set slack [get_property $driver_pin slack_max]
    set wire 0
    set slew 0
    foreach iterm $loads {
        set pin [fanout_pin $iterm]
        set arrival [fanout_arrival $pin]
        if {$arrival ne "" && $arrival - $driver_arrival > $wire} {
            set wire [expr {$arrival - $driver_arrival}]
        }
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    if {$wire < $fanout_wire || ($slack >= $fanout_slack && $slew <= $fanout_slew)} continue
    lappend fanout_nets [list $net $loads $slack $wire $slew]
}

# Split each into groups by location (k-means on the load pins, seeded along the longer side)
set fanout_added 0
foreach entry $fanout_nets {
    lassign $entry net loads slack wire slew
    set count [llength $loads]
    set groups [expr {($count + $fanout_group - 1) / $fanout_group}]
    set points [lmap iterm $loads {fanout_location $iterm}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
        ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set order [lsort -integer -indices [lmap point $points {lindex $point $axis}]]
    set centres {}
    for {set group 0} {$group < $groups} {incr group} {
        lappend centres [lindex $points [lindex $order [expr {($group * 2 + 1) * $count / ($groups * 2)}]]]
    }
    for {set pass 0} {$pass < 12} {incr pass} {
        set members [lrepeat $groups {}]
        foreach point $points index [lsearch -all $points *] {
            set best 0
            set best_distance ""
            foreach centre $centres group [lsearch -all $centres *] {
                set distance [expr {abs([lindex $point 0] - [lindex $centre 0]) +
                    abs([lindex $point 1] - [lindex $centre 1])}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $group
                    set best_distance $distance
                }
            }
            lset members $best [concat [lindex $members $best] $index]
        }
        set centres [lmap group $members centre $centres {
            if {![llength $group]} {
                set centre
            } else {
                set x 0
                set y 0
                foreach index $group {
                    set x [expr {$x + [lindex $points $index 0]}]
                    set y [expr {$y + [lindex $points $index 1]}]
                }
                list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            }
        }]
    }
    set made 0
    foreach group $members centre $centres {
        if {![llength $group]} continue
        lassign [eco_names eco_fanout_ eco_fanout_net_] buffer_name output_name
        set buffer [odb::dbInst_create $block $fanout_master $buffer_name]
        set output [odb::dbNet_create $block $output_name]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        foreach index $group {
            set iterm [lindex $loads $index]
            $iterm disconnect
            $iterm connect $output
        }
        $buffer setLocation {*}$centre
        $buffer setPlacementStatus PLACED
        incr fanout_added
        incr made
    }
    utl::info FLW 981 [format "net %s: %d loads in %d groups (slack %.1f ps, wire %.1f ps, slew %.1f ps)" \
        [$net getName] $count $made $slack $wire $slew]
}
utl::info FLW 982 "[llength $fanout_nets] long high-fanout nets split, $fanout_added buffers added"
