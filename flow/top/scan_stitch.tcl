# Scan chains of the top level, stitched by location after global placement
#
# Chain k runs from scan_in[k] through the four banks as the RTL connects them, and then through
# the top's own flops to scan_out[k]. Every bank ends on its own lockup latch, so the banks need
# no latch between them. The top's flops follow in lanes from bank 3's scan_out pins to the
# scan ports, and each chain ends on a clk flop beside its port, so scan_out launches on the
# rising edge.

set block [ord::get_db_block]
set chain_count 4

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Clock domain of a flop: clk_axi if its clock comes through the AXI clock gate
proc clock_domain {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return clk
        }
        set inst [$driver getInst]
        if {[string match *u_axi_clock_gate* [$inst getName]]} {
            return clk_axi
        }
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL"} {
            return clk
        }
        set net [$input getNet]
    }
    return clk
}

proc pin_center {term} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# New cells stand on the flop before them, and detailed placement legalizes them.
proc place_beside {inst anchor} {
    $inst setLocation {*}[$anchor getLocation]
    $inst setPlacementStatus PLACED
}

# A lockup latch is open while the launching flop's clock is low, so the next flop samples a
# value that was launched half a cycle earlier, whatever the skew between the two clocks.
proc insert_lockup {name source previous} {
    set block [ord::get_db_block]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] $name]
    [$latch findITerm D] connect $source
    [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
    set output [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $output
    place_beside $latch $previous
    return $output
}

proc insert_cell {master name source anchor} {
    set block [ord::get_db_block]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$cell findITerm A] connect $source
    set output [odb::dbNet_create $block ${name}_out]
    [$cell findITerm Y] connect $output
    place_beside $cell $anchor
    return $output
}

# Chain ends
set bank3 [$block findInst u_bank3]
set starts {}
set ends {}
for {set k 0} {$k < $chain_count} {incr k} {
    lappend starts [pin_center [$bank3 findITerm "scan_out\[$k\]"]]
    lappend ends [pin_center [$block findBTerm "scan_out\[$k\]"]]
}
set port_x [expr {[tcl::mathop::+ {*}[lmap end $ends {lindex $end 0}]] / $chain_count}]
set port_y [expr {[tcl::mathop::+ {*}[lmap end $ends {lindex $end 1}]] / $chain_count}]

# Top flops as units: {x y domain clock_net members}
# A synchronizer's two stages stay together, first stage first, so that its first stage feeds
# only its own second stage.
set units {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match *first_stage* $name]} {
        set members [list $inst [$block findInst [string map {first_stage data_out} $name]]]
    } elseif {[string match *data_out* $name] && [$block findInst [string map {data_out first_stage} $name]] ne "NULL"} {
        continue
    } else {
        set members [list $inst]
    }
    lassign [$inst getLocation] x y
    lappend units [list $x $y [clock_domain $inst] [[[$inst findITerm CLK] getNet] getName] $members]
}

# Equal shares per chain
set flop_total 0
foreach unit $units {
    incr flop_total [llength [lindex $unit 4]]
}
set shares {}
for {set k 0} {$k < $chain_count} {incr k} {
    lappend shares [expr {($k + 1) * $flop_total / $chain_count - $k * $flop_total / $chain_count}]
}

# End and start of each chain: the plain clk flop nearest scan_out[k], and the clk flop nearest
# bank 3's scan_out[k]. Synchronizer stages are never last, because scan_out would then load a
# flop that may go metastable.
proc take_nearest {units_name point} {
    upvar $units_name units
    set best -1
    set best_distance 0
    set index 0
    foreach unit $units {
        set gap [distance [lrange $unit 0 1] $point]
        if {[lindex $unit 2] eq "clk" && [llength [lindex $unit 4]] == 1 && ($best < 0 || $gap < $best_distance)} {
            set best $index
            set best_distance $gap
        }
        incr index
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    return $unit
}
set last_units [lmap end $ends {take_nearest units $end}]
set first_units [lmap start $starts {take_nearest units $start}]

# The clk_axi flops all go to the chain whose lane is farthest east, because they sit at the
# east side of the west column's foot. Two lockup latches then serve the whole design.
set axi_chain [expr {$chain_count - 1}]
set needs {}
for {set k 0} {$k < $chain_count} {incr k} {
    lappend needs [expr {[lindex $shares $k] - 2}]
}
set axi_units {}
set groups {}
foreach unit $units {
    if {[lindex $unit 2] eq "clk_axi"} {
        lappend axi_units $unit
        lset needs $axi_chain [expr {[lindex $needs $axi_chain] - [llength [lindex $unit 4]]}]
    } else {
        dict lappend groups [lindex $unit 3] $unit
    }
}
if {[lindex $needs $axi_chain] < 0} {
    utl::error FLW 941 "[llength $axi_units] clk_axi scan units do not fit one chain"
}

proc center {members} {
    set xs [lmap unit $members {lindex $unit 0}]
    set ys [lmap unit $members {lindex $unit 1}]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Clock nets in order of their distance from the scan ports, farthest first, so that every chain
# walks from bank 3 towards the ports. The clk_axi nets travel as one block.
set blocks {}
dict for {clock members} $groups {
    lappend blocks [list [distance [center $members] [list $port_x $port_y]] clk [list $members]]
}
if {[llength $axi_units]} {
    set axi_groups {}
    foreach unit $axi_units {
        dict lappend axi_groups [lindex $unit 3] $unit
    }
    set axi_nets {}
    dict for {clock members} $axi_groups {
        lappend axi_nets [list [distance [center $members] [list $port_x $port_y]] $members]
    }
    set axi_nets [lmap net [lsort -integer -decreasing -index 0 $axi_nets] {lindex $net 1}]
    lappend blocks [list [distance [center $axi_units] [list $port_x $port_y]] clk_axi $axi_nets]
}
set blocks [lsort -integer -decreasing -index 0 $blocks]

# Bands across the longer side of a net's spread, 5.4 um deep, taken from the far end. Lanes
# split each band along its length, chain 0 on the outside of the turn from the north edge
# into the west column.
set band_depth [ord::microns_to_dbu 5.4]
proc bands_of {members band_depth} {
    set xs [lmap unit $members {lindex $unit 0}]
    set ys [lmap unit $members {lindex $unit 1}]
    set across_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set bands {}
    foreach unit $members {
        lassign $unit x y
        if {$across_x} {
            dict lappend bands [expr {$x / $band_depth}] [list [expr {-$y}] $unit]
        } else {
            dict lappend bands [expr {$y / $band_depth}] [list $x $unit]
        }
    }
    set ordered {}
    foreach key [lsort -integer -decreasing [dict keys $bands]] {
        lappend ordered [lmap entry [lsort -integer -index 0 [dict get $bands $key]] {lindex $entry 1}]
    }
    return $ordered
}

proc flop_count {units} {
    set count 0
    foreach unit $units {
        incr count [llength [lindex $unit 4]]
    }
    return $count
}

# Each band is shared out by what every chain still needs, so the shares come out exact.
set lanes [lrepeat $chain_count {}]
set flips [lrepeat $chain_count 0]
foreach block_entry $blocks {
    lassign $block_entry key domain nets
    if {$domain eq "clk_axi"} {
        set flip [lindex $flips $axi_chain]
        foreach members $nets {
            foreach band [bands_of $members $band_depth] {
                lset lanes $axi_chain [concat [lindex $lanes $axi_chain] [expr {$flip ? [lreverse $band] : $band}]]
                set flip [expr {!$flip}]
            }
        }
        lset flips $axi_chain $flip
        continue
    }
    foreach band [bands_of [lindex $nets 0] $band_depth] {
        set remaining [tcl::mathop::+ {*}$needs]
        set band_flops [flop_count $band]
        set bounds {}
        set sum 0
        foreach need $needs {
            incr sum $need
            lappend bounds [expr {$remaining ? round(double($band_flops) * $sum / $remaining) : 0}]
        }
        set parts [lrepeat $chain_count {}]
        set counted 0
        foreach unit $band {
            set k 0
            while {$k < $chain_count - 1 && $counted >= [lindex $bounds $k]} {
                incr k
            }
            lset parts $k [concat [lindex $parts $k] [list $unit]]
            incr counted [llength [lindex $unit 4]]
        }
        for {set k 0} {$k < $chain_count} {incr k} {
            set part [lindex $parts $k]
            if {![llength $part]} continue
            if {[lindex $flips $k]} {
                set part [lreverse $part]
            }
            lset lanes $k [concat [lindex $lanes $k] $part]
            lset flips $k [expr {![lindex $flips $k]}]
            lset needs $k [expr {[lindex $needs $k] - [flop_count $part]}]
        }
    }
}

# Banks from scan_in[k] on, through the nets as synthesis left them and any port buffer
proc banks_on_chain {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set banks {}
    while {$net ne "NULL"} {
        set next NULL
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master eq "eresma_bank" && [[$iterm getMTerm] getName] eq "scan_in\[$chain\]"} {
                lappend banks $inst
                set next [[$inst findITerm "scan_out\[$chain\]"] getNet]
            } elseif {[string match BUF* $master] && [$iterm isInputSignal]} {
                set next [[$inst findITerm Y] getNet]
            }
        }
        set net $next
    }
    if {![llength $banks] || [[lindex $banks end] getName] ne "u_bank3"} {
        utl::error FLW 943 "scan chain $chain does not run through the banks to u_bank3"
    }
    return $banks
}

# Stitching
set bank3_name [$bank3 getName]
set report {}
set latch_total 0
set inverter_total 0
for {set k 0} {$k < $chain_count} {incr k} {
    set order [concat [list [lindex $first_units $k]] [lindex $lanes $k] [list [lindex $last_units $k]]]

    # The timing-driven placer buffers the long wire from bank 3 to the port. Those buffers go,
    # since the port will be driven from beside it, and bank 3 gets a net of its own.
    set bank_out [$bank3 findITerm "scan_out\[$k\]"]
    set port_net [[$block findBTerm "scan_out\[$k\]"] getNet]
    set net $port_net
    set wire {}
    set wire_nets {}
    while {[set driver [driver_of $net]] ne "NULL" && $driver ne $bank_out} {
        set inst [$driver getInst]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {![string match BUF* [[$inst getMaster] getName]] || [llength $loads] > 1} {
            utl::error FLW 944 "scan_out\[$k\] is driven through [$inst getName], not from $bank3_name"
        }
        lappend wire $inst
        set net [[$inst findITerm A] getNet]
        lappend wire_nets $net
    }
    if {$driver eq "NULL"} {
        utl::error FLW 945 "scan_out\[$k\] is not driven from $bank3_name"
    }
    $bank_out disconnect
    foreach inst $wire {
        odb::dbInst_destroy $inst
    }
    foreach net $wire_nets {
        odb::dbNet_destroy $net
    }
    set source [odb::dbNet_create $block "scan_bank3_out_$k"]
    $bank_out connect $source

    set lines [list "chain $k [flop_count $order]"]
    foreach bank [banks_on_chain $k] {
        lappend lines "  [$bank getName] bank"
    }
    set domain clk
    set previous ""
    set latches 0
    foreach unit $order {
        if {[lindex $unit 2] ne $domain} {
            set name scan_lockup_${k}_[lindex $unit 2]
            set source [insert_lockup $name $source $previous]
            lappend lines "  $name lockup"
            set domain [lindex $unit 2]
            incr latches
        }
        foreach flop [lindex $unit 4] {
            set scan_input [$flop findITerm SI]
            $scan_input disconnect
            $scan_input connect $source
            set source [[$flop findITerm QN] getNet]
            set previous $flop
            lappend lines "  [$flop getName] [lindex $unit 2]"
        }
    }

    # Every flop inverts, so an odd chain ends on an inverter. A buffer drives the port.
    set flops [flop_count $order]
    if {$flops % 2} {
        set source [insert_cell INVx2_ASAP7_75t_L scan_invert_$k $source $previous]
        lappend lines "  scan_invert_$k inverter"
        incr inverter_total
    }
    set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$k]
    [$port_buffer findITerm A] connect $source
    [$port_buffer findITerm Y] connect $port_net
    place_beside $port_buffer $previous

    set first_gap [distance [lrange [lindex $order 0] 0 1] [lindex $starts $k]]
    set last_gap [distance [lrange [lindex $order end] 0 1] [lindex $ends $k]]
    utl::info FLW 940 [format "scan chain %d: %d top flops, %d lockup latches, first flop %.1f um\
from %s, last flop %.1f um from scan_out\[%d\]" $k $flops $latches [ord::dbu_to_microns $first_gap] \
        $bank3_name [ord::dbu_to_microns $last_gap] $k]
    lappend report {*}$lines
    incr latch_total $latches
}
utl::info FLW 942 "stitched $flop_total top flops into $chain_count chains with $latch_total lockup\
latches and $inverter_total inverters"

set file [open [file join $::env(REPORTS_DIR) scan_chains.txt] w]
puts $file [join $report \n]
close $file
