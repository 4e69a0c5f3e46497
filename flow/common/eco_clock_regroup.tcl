# ECO edit: clock leaves with slow sinks regrouped, each group on a buffer at its own centre
#
# The split of flow/common/eco_clock_split.tcl, with one change: the group that would stay on the
# leaf's old buffer also moves, to a buffer of its own at its centre, and the old buffer and its
# net are removed. Where a leaf's buffer stands far from all its sinks, the split left that group
# slow: on the final bank 6 to 11 sinks of a leaf stayed at 68 to 78 ps at TT (bank-final-split-2),
# and regrouped none is over 57 ps (bank-final-split-3). It is a file of its own so that the
# base's rounds, which read eco_clock_split.tcl, keep their inputs.
#
# From eco_clock_split.tcl:

# Some leaves of a routed level reach their clock pins through long wires: in the bank a
# gated-clock leaf whose buffer stands 30 um from 11 of its 12 registers, and the register leaves
# that the macro clock pins were hung on after the tree was built; at the final top a leaf whose
# buffer stands 75 um from the dispatcher's credit counters. Their pins see up to 97 ps where
# 60 ps are allowed. Each leaf with a pin over the limit at any corner gets a second buffer of the same
# size, fed from the same net as the first. A macro clock pin moves alone to a buffer placed at
# the pin. Otherwise the sinks are split in two groups by location, and the group farther from
# the old buffer moves to the new one, placed at the group's centre.

# The margin is the clock's own (ECO_CLOCK_MARGIN, in percent): a split moves the leaf's arrival, so a
# leaf that meets the limit is left alone. Without it, the data slew margin applies.
if {[info exists ::env(ECO_CLOCK_MARGIN)]} {
    set clock_margin $::env(ECO_CLOCK_MARGIN)
} else {
    set clock_margin $::env(ECO_SLEW_MARGIN)
}
set limit [expr {$::env(ECO_CLOCK_SLEW) * (1.0 - $clock_margin / 100.0)}]

proc pin_location {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centre {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Leaves with a clock pin over the limit
set slow_leaves [dict create]
set clock_pins [all_registers -clock_pins]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
            lappend clock_pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}
# Sign-off holds clock pins to the limit at the typical corner. ECO_CLOCK_CORNER names the corner
# that a pin is judged at; without it, the worst of all loaded corners counts, as on the base
# bank and the top, where SS reads about 5% above TT.
proc clock_pin_slew {pin} {
    if {![info exists ::env(ECO_CLOCK_CORNER)]} {
        return [get_property $pin slew_max]
    }
    sta::redirect_string_begin
    report_slews -corner $::env(ECO_CLOCK_CORNER) -digits 3 $pin
    set line [sta::redirect_string_end]
    # "PIN ^ min:max v min:max"
    if {![regexp {\^ [-0-9.e]+:([-0-9.e]+) v [-0-9.e]+:([-0-9.e]+)} $line -> rise fall]} {
        utl::error FLW 974 "no slew read for [get_full_name $pin] from: $line"
    }
    # report_slews gives the library's time unit: ps in ASAP7
    expr {max($rise, $fall)}
}

foreach pin $clock_pins {
    if {[clock_pin_slew $pin] <= $limit} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set slow_leaves [$net getName] $net
}

set added 0
dict for {name net} $slow_leaves {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            lappend sinks $iterm
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 2} {
        utl::warn FLW 970 "clock leaf $name has no buffer to share its load, left as it is"
        continue
    }
    set feed [[$driver findITerm A] getNet]
    set driver_location [$driver getLocation]

    set moved {}
    foreach iterm $sinks {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set moved [list $iterm]
            set place [pin_location $iterm]
            break
        }
    }
    if {![llength $moved]} {
        # Two groups by location, seeded with the two sinks farthest apart
        set points [lmap iterm $sinks {pin_location $iterm}]
        set seeds {}
        set widest -1
        foreach a $points {
            foreach b $points {
                if {[distance $a $b] > $widest} {
                    set widest [distance $a $b]
                    set seeds [list $a $b]
                }
            }
        }
        for {set pass 0} {$pass < 8} {incr pass} {
            set groups {{} {}}
            foreach point $points index [lsearch -all $points *] {
                set side [expr {[distance $point [lindex $seeds 0]] > [distance $point [lindex $seeds 1]]}]
                lset groups $side [concat [lindex $groups $side] $index]
            }
            if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} break
            set seeds [lmap group $groups {centre [lmap index $group {lindex $points $index}]}]
        }
        if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} {
            utl::warn FLW 971 "clock leaf $name does not split by location, left as it is"
            continue
        }
        set far [expr {[distance [lindex $seeds 0] $driver_location] < [distance [lindex $seeds 1] $driver_location]}]
        set moved [lmap index [lindex $groups $far] {lindex $sinks $index}]
        set place [lindex $seeds $far]
        set kept [lmap index [lindex $groups [expr {1 - $far}]] {lindex $sinks $index}]
        set kept_place [lindex $seeds [expr {1 - $far}]]
    }

    lassign [eco_names clock_split_ clock_split_net_] buffer_name output_name
    set buffer [odb::dbInst_create $block [$driver getMaster] $buffer_name]
    set output [odb::dbNet_create $block $output_name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $output
    }
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    utl::info FLW 972 "clock leaf $name: [llength $moved] of [llength $sinks] sinks moved to\
$buffer_name at [lmap value $place {ord::dbu_to_microns $value}]"
    incr added
    # The group that stays on the old buffer also gets a buffer at its own centre, fed from the
    # same net, and the old buffer and its net are removed.
    if {[info exists kept] && [llength $kept]} {
        lassign [eco_names clock_split_ clock_split_net_] kept_name kept_output_name
        set kept_buffer [odb::dbInst_create $block [$driver getMaster] $kept_name]
        set kept_output [odb::dbNet_create $block $kept_output_name]
        $kept_output setSigType CLOCK
        [$kept_buffer findITerm A] connect $feed
        [$kept_buffer findITerm Y] connect $kept_output
        foreach iterm $kept {
            $iterm disconnect
            $iterm connect $kept_output
        }
        $kept_buffer setLocation {*}$kept_place
        $kept_buffer setPlacementStatus PLACED
        set old_name [$driver getName]
        foreach iterm [$driver getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
        }
        odb::dbInst_destroy $driver
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
        utl::info FLW 975 "clock leaf $name: [llength $kept] sinks moved to $kept_name at\
[lmap value $kept_place {ord::dbu_to_microns $value}], $old_name removed"
        incr added
    }
    unset -nocomplain kept kept_place
}
utl::info FLW 973 "[dict size $slow_leaves] clock leaves over [format %.1f $limit] ps, $added buffers added"
