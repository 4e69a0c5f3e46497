# ECO edit: the driver of each pin over the slew limit made larger, on its routed wire
#
# Sourced in a repair session of flow/common/eco.tcl, after any edit before it. Each pin over the
# limit at any loaded corner has its net's driver swapped for a larger size of its family: the
# smallest at least twice its drive where the family has one, else the largest, a fast twin first,
# and never a cell that ECO_DONT_USE bars. No net is added, so the session's timing of the result
# reads the routed wires. The route step still routes the nets of every resized cell again, and a
# net can come back longer: on the final top, 8 such nets met the limit after routing
# (top-final-eco-7), and one more, tried alone, went from 28.4 to 38.7 fF and its pin from 322.4
# to 353.6 ps (top-final-eco-8).

proc slew_upsize_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Lists of integers in lexical order
proc slew_upsize_less {a b} {
    foreach x $a y $b {
        if {$x < $y} {
            return 1
        }
        if {$x > $y} {
            return 0
        }
    }
    return 0
}

set slew_file [file join $::work slew_upsize.rpt]
set slew_pins {}
foreach corner $::env(ECO_CORNERS) {
    report_check_types -max_slew -violators -corner $corner > $slew_file
    set channel [open $slew_file]
    foreach line [split [read $channel] \n] {
        if {[string match *VIOLATED* $line] && [lindex $line 0] ni $slew_pins} {
            lappend slew_pins [lindex $line 0]
        }
    }
    close $channel
}
set upsized [dict create]
foreach name $slew_pins {
    set pin [sta::find_pin [string map {[ \\[ ] \\]} $name]]
    if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 962 "slew pin $name not found"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set driver [slew_upsize_driver [$iterm getNet]]
    if {$driver eq "NULL" || [dict exists $upsized [$driver getName]]} continue
    set master [[$driver getMaster] getName]
    if {![regexp {^(.*)x(\d+)(f?)_(ASAP7_75t_\w+)$} $master -> family drive fast suffix]} {
        utl::warn FLW 963 "$name: driver [$driver getName] ($master) has no larger size here"
        continue
    }
    set best ""
    set best_key ""
    foreach library [[ord::get_db] getLibs] {
        foreach candidate [$library getMasters] {
            set candidate_name [$candidate getName]
            if {![regexp "^[string map {( \\( ) \\)} $family]x(\\d+)(f?)_${suffix}\$" $candidate_name -> size candidate_fast]} continue
            if {$size <= $drive} continue
            set barred 0
            foreach pattern $::env(ECO_DONT_USE) {
                if {[string match $pattern $candidate_name]} {
                    set barred 1
                }
            }
            if {$barred} continue
            # the smallest size at least twice the drive, else the largest; a fast twin first
            set key [list [expr {$size >= 2 * $drive ? 0 : 1}] [expr {$size >= 2 * $drive ? $size : -$size}] \
                [expr {$candidate_fast eq "f" ? 0 : 1}]]
            if {$best eq "" || [slew_upsize_less $key $best_key]} {
                set best $candidate
                set best_key $key
            }
        }
    }
    if {$best eq ""} {
        utl::warn FLW 963 "$name: driver [$driver getName] ($master) has no larger size here"
        continue
    }
    $driver swapMaster $best
    dict set upsized [$driver getName] 1
    utl::info FLW 964 "$name: driver [$driver getName] from $master to [$best getName]"
}
utl::info FLW 965 "[llength $slew_pins] pins over the slew limit, [dict size $upsized] drivers made larger"
