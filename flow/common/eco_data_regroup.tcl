# ECO edit: buffered data nets with a load over the data slew limit regrouped, each half of the
# loads on a buffer of the driver's kind at its own centre, and the old buffer removed
#
# On the final bank one BUFx24 drives 99 OR5x1 inputs spread over 30 by 20 um from a corner of
# their spread; the far loads see up to 345.5 ps where 320 ps are allowed, the wire's resistance
# being the cause, not the driver's strength (bank-final-regroup). Splitting the load with
# repair_design put a buffer after the driver, on the bank's worst setup path, and its routing
# rounds moved other nets (bank-final-eco-3, -5). Here, as for the slow clock leaves in
# flow/common/eco_clock_regroup.tcl, the loads are split in two groups by location, each group
# gets a buffer of the old driver's cell at its centre, fed from the old driver's input, and the old
# driver and its net are removed: no stage is added, and each half sees a shorter wire.
#
# A net is taken where a load pin's slew is over ECO_DATA_SLEW less ECO_DATA_MARGIN percent at
# the worst of the loaded corners, its driver is a buffer, and it has at least ECO_DATA_FANOUT
# loads. Clock nets are left to the clock edits.

set data_limit [expr {$::env(ECO_DATA_SLEW) * (1.0 - $::env(ECO_DATA_MARGIN) / 100.0)}]
set data_fanout $::env(ECO_DATA_FANOUT)

proc data_pin_location {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc data_centre {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc data_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Candidate nets: signal nets driven by a buffer, with enough loads and a load over the limit
set slow_nets [dict create]
set worst_seen 0.0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] <= $data_fanout} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    if {[llength $loads] < $data_fanout} continue
    # A net of the clock network carries clock pins; those are left to the clock edits
    set is_clock 0
    foreach iterm $loads {
        if {[$iterm getSigType] eq "CLOCK"} {
            set is_clock 1
            break
        }
    }
    if {$is_clock} continue
    set worst 0.0
    foreach iterm $loads {
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "NULL" || $pin eq ""} {
            utl::error FLW 980 "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
        }
    }
    if {$worst > $worst_seen} {
        set worst_seen $worst
    }
    if {$worst > $data_limit} {
        dict set slow_nets [$net getName] [list $net $driver $loads $worst]
    }
}
utl::info FLW 981 "worst load slew on buffered nets of $data_fanout or more loads: [format %.1f $worst_seen] ps"

set added 0
dict for {name entry} $slow_nets {
    lassign $entry net driver loads worst
    set feed [[$driver findITerm A] getNet]
    if {$feed eq "NULL"} {
        utl::warn FLW 982 "data net $name: its buffer has no input net, left as it is"
        continue
    }
    # Two groups by location, seeded with the two loads farthest apart
    set points [lmap iterm $loads {data_pin_location $iterm}]
    set seeds {}
    set widest -1
    foreach a $points {
        foreach b $points {
            if {[data_distance $a $b] > $widest} {
                set widest [data_distance $a $b]
                set seeds [list $a $b]
            }
        }
    }
    for {set pass 0} {$pass < 8} {incr pass} {
        set groups {{} {}}
        foreach point $points index [lsearch -all $points *] {
            set side [expr {[data_distance $point [lindex $seeds 0]] > [data_distance $point [lindex $seeds 1]]}]
            lset groups $side [concat [lindex $groups $side] $index]
        }
        if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} break
        set seeds [lmap group $groups {data_centre [lmap index $group {lindex $points $index}]}]
    }
    if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} {
        utl::warn FLW 983 "data net $name does not split by location, left as it is"
        continue
    }
    set old_name [$driver getName]
    set master [$driver getMaster]
    foreach side {0 1} {
        set group [lmap index [lindex $groups $side] {lindex $loads $index}]
        set place [lindex $seeds $side]
        lassign [eco_names data_regroup_ data_regroup_net_] buffer_name output_name
        set buffer [odb::dbInst_create $block $master $buffer_name]
        set output [odb::dbNet_create $block $output_name]
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $output
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $output
        }
        $buffer setLocation {*}$place
        $buffer setPlacementStatus PLACED
        utl::info FLW 984 "data net $name ([format %.1f $worst] ps): [llength $group] of [llength $loads]\
loads moved to $buffer_name ([$master getName]) at [lmap value $place {ord::dbu_to_microns $value}]"
        incr added
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
    }
    odb::dbInst_destroy $driver
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
    utl::info FLW 985 "data net $name: $old_name removed"
}
utl::info FLW 986 "[dict size $slow_nets] data nets with a load over [format %.1f $data_limit] ps,\
$added buffers added"
