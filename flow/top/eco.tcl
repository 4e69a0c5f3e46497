# Top ECO edit: port registers whose clock strays from the others' mean

# Every register on a port path must be clocked within ECO_PORT_SKEW ps of the mean of all of them.
# On the routed top the bank_lookup_valid registers at the notch hang on four different leaves,
# 104 ps apart at SS, and the earliest and latest stand just outside the window, as do a few
# staging ring and fill port registers on short leaves at the west edge. Arrivals here are the
# latest of the loaded corners, which reads a few ps wider than sign-off's, one corner at a time.
# A late register (over 70% of the window) moves to a leaf of at least eight sinks within
# ECO_PORT_REACH um whose port registers sit closest to the mean, behind the same clock gates,
# and no leaf takes more than three. Early registers (under -90%) that find no such leaf get a
# clock buffer of their own, fed from their leaf, which delays them by about 20 ps at SS.

set late_window [expr {0.7 * $::env(ECO_PORT_SKEW)}]
set early_window [expr {0.9 * $::env(ECO_PORT_SKEW)}]
set port_reach [expr {$::env(ECO_PORT_REACH) * [$block getDbUnitsPerMicron]}]
set leaf_sinks 8
set leaf_takes 3

# Clock gates between a clock pin and the root
proc gates_above {iterm} {
    set gates {}
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            lappend gates [$inst getName]
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            lappend gates [$inst getName]
            break
        }
    }
    return $gates
}

proc clock_arrival {iterm} {
    get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

# Port registers and their clock pins
set port_registers [dict create]
# The input side only, from the ports with a budget: scan and reset ports reach every flop.
set budget_ports {}
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set ignored 0
    foreach pattern $::env(ECO_PORT_IGNORE) {
        if {[string match $pattern $name]} {
            set ignored 1
        }
    }
    if {!$ignored} {
        lappend budget_ports $port
    }
}
# With ECO_PORT_OUTPUTS set, the registers that launch onto the outputs count too, as in sign-off:
# the base top's u_clocking.clk_axi_phase register, which drives its port alone, stood 60 ps
# before the mean at SS there (top-base-eco-4), and the input side alone never saw it.
set port_pins [get_fanout -from $budget_ports -endpoints_only -flat]
if {[info exists ::env(ECO_PORT_OUTPUTS)] && $::env(ECO_PORT_OUTPUTS)} {
    set budget_outputs {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set ignored 0
        foreach pattern $::env(ECO_PORT_IGNORE) {
            if {[string match $pattern $name]} {
                set ignored 1
            }
        }
        if {!$ignored} {
            lappend budget_outputs $port
        }
    }
    set port_pins [concat $port_pins [get_fanin -to $budget_outputs -startpoints_only -flat]]
}
foreach pin $port_pins {
    if {[$pin is_top_level_port]} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$inst getMaster] isBlock]} continue
    dict set port_registers [$inst getName] $clock
}
set arrivals [dict create]
dict for {name clock} $port_registers {
    set arrival [clock_arrival $clock]
    if {$arrival ne "" && abs($arrival) < 1e20} {
        dict set arrivals $name $arrival
    }
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
utl::info FLW 990 [format "%d port registers, mean clock arrival %.1f ps at SS" [dict size $arrivals] $mean]

# Leaves that serve port registers, with their registers' mean deviation
set leaves [dict create]
dict for {name arrival} $arrivals {
    set net [[dict get $port_registers $name] getNet]
    dict lappend leaves [$net getName] [expr {$arrival - $mean}]
}

set moved 0
set taken [dict create]
set early [dict create]
dict for {name arrival} $arrivals {
    set deviation [expr {$arrival - $mean}]
    if {$deviation <= $late_window && $deviation >= -$early_window} continue
    if {[string match ICG* [[[$block findInst $name] getMaster] getName]]} continue
    set clock [dict get $port_registers $name]
    set gates [gates_above $clock]
    set location [[$clock getInst] getLocation]
    set best ""
    set best_deviation ""
    dict for {leaf deviations} $leaves {
        if {$leaf eq [[$clock getNet] getName]} continue
        set net [$block findNet $leaf]
        set leaf_deviation [expr {[tcl::mathop::+ {*}$deviations] / [llength $deviations]}]
        if {abs($leaf_deviation) > $late_window / 2} continue
        if {[llength [$net getITerms]] <= $leaf_sinks || [dict exists $taken $leaf] && [dict get $taken $leaf] >= $leaf_takes} continue
        set near 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set other [[$iterm getInst] getLocation]
            if {abs([lindex $other 0] - [lindex $location 0]) + abs([lindex $other 1] - [lindex $location 1]) <= $port_reach} {
                set near 1
                break
            }
        }
        if {!$near} continue
        set sink ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                set sink $iterm
                break
            }
        }
        if {$sink eq "" || [gates_above $sink] ne $gates} continue
        if {$best eq "" || abs($leaf_deviation) < abs($best_deviation)} {
            set best $leaf
            set best_deviation $leaf_deviation
        }
    }
    if {$best eq ""} {
        if {$deviation < 0} {
            dict lappend early [[$clock getNet] getName] $clock
        } else {
            utl::warn FLW 991 [format "%s: %+.1f ps from the mean, no leaf near it behind the same gates" \
                $name $deviation]
        }
        continue
    }
    set old [[$clock getNet] getName]
    $clock disconnect
    $clock connect [$block findNet $best]
    dict incr taken $best
    utl::info FLW 992 [format "%s: %+.1f ps from the mean, moved from %s to %s (%+.1f ps)" \
        $name $deviation $old $best $best_deviation]
    incr moved
}
utl::info FLW 993 "$moved port registers moved to another clock leaf"

# A delay buffer for each leaf's early registers
set delay_master [[ord::get_db] findMaster $::env(ECO_PORT_DELAY_BUFFER)]
set delayed 0
dict for {leaf clocks} $early {
    set net [$block findNet $leaf]
    set x 0
    set y 0
    foreach clock $clocks {
        set location [[$clock getInst] getLocation]
        set x [expr {$x + [lindex $location 0]}]
        set y [expr {$y + [lindex $location 1]}]
    }
    lassign [eco_names eco_port_delay_ eco_port_delay_net_] buffer_name output_name
    set buffer [odb::dbInst_create $block $delay_master $buffer_name]
    set output [odb::dbNet_create $block $output_name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach clock $clocks {
        $clock disconnect
        $clock connect $output
    }
    $buffer setLocation [expr {$x / [llength $clocks]}] [expr {$y / [llength $clocks]}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 994 "$leaf: [llength $clocks] early port registers behind $buffer_name"
    incr delayed
}
utl::info FLW 995 "$delayed delay buffers for early port registers"
