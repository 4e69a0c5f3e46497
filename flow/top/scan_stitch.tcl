# Scan chains of the top level, stitched by location after global placement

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

proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

# A lockup latch is open while clk is low, so the next stage samples a value that was launched
# half a cycle earlier, whatever the skew between the two ends.
proc insert_lockup {name source_net loads location} {
    set block [ord::get_db_block]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] $name]
    set clock_net [[$block findBTerm clk] getNet]
    set output [new_net ${name}_q]
    [$latch findITerm D] connect $source_net
    [$latch findITerm Q] connect $output
    [$latch findITerm CLK] connect $clock_net
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    lassign $location x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    return $latch
}

set banks [lmap name {u_bank0 u_bank1 u_bank2 u_bank3} {$block findInst $name}]

proc serpentine_key {x y} {
    set band [expr {int($y / [ord::microns_to_dbu 5.4])}]
    return [list $band [expr {$band % 2 ? -$x : $x}]]
}

proc serpentine_sort {entries} {
    return [lsort -integer -index 0 [lsort -integer -index 1 $entries]]
}

# Top flops as units; a synchronizer's two stages stay together, first stage first, so that its
# first stage feeds only its own second stage.
set groups {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match *first_stage* $name]} {
        set partner [$block findInst [string map {first_stage data_out} $name]]
        set members [list $inst $partner]
    } elseif {[string match *data_out* $name] && [$block findInst [string map {data_out first_stage} $name]] ne "NULL"} {
        continue
    } else {
        set members [list $inst]
    }
    lassign [$inst getLocation] x y
    set clock [[[$inst findITerm CLK] getNet] getName]
    dict lappend groups $clock [list {*}[serpentine_key $x $y] [clock_domain $inst] $members $x $y]
}

# Units in placement order within each clock net, and the nets in the order of their centres.
# Neighbours on a chain then share a branch of the tree, and only the few steps between nets
# see the skew between two branches.
set ordered_groups {}
dict for {clock members} $groups {
    set xs [lmap unit $members {lindex $unit 4}]
    set ys [lmap unit $members {lindex $unit 5}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lappend ordered_groups [list {*}[serpentine_key $x $y] [serpentine_sort $members]]
}
set units {}
foreach group [serpentine_sort $ordered_groups] {
    lappend units {*}[lindex $group 2]
}

# Equal shares in placement order, so each chain covers one stretch of the die
set flop_total 0
foreach unit $units {
    incr flop_total [llength [lindex $unit 3]]
}
set chains [lrepeat $chain_count {}]
set share [expr {double($flop_total) / $chain_count}]
set counted 0
foreach unit $units {
    set chain [expr {min($chain_count - 1, int($counted / $share))}]
    lset chains $chain [concat [lindex $chains $chain] [list $unit]]
    incr counted [llength [lindex $unit 3]]
}

set bank0 [lindex $banks 0]
for {set k 0} {$k < $chain_count} {incr k} {
    set entry [$bank0 findITerm "scan_in\[$k\]"]
    set previous [$entry getNet]

    # clk_axi flops first, then one lockup latch into the clk flops
    set ordered {}
    foreach domain {clk_axi clk} {
        foreach unit [lindex $chains $k] {
            if {[lindex $unit 2] eq $domain} {
                lappend ordered $unit
            }
        }
    }
    set domain [lindex $ordered 0 2]
    set flops 0
    set latches 0
    foreach unit $ordered {
        set first [lindex $unit 3 0]
        if {[lindex $unit 2] ne $domain} {
            set latch [insert_lockup scan_lockup_${k}_domain $previous {} [$first getLocation]]
            set previous [[$latch findITerm Q] getNet]
            set domain [lindex $unit 2]
            incr latches
        }
        foreach flop [lindex $unit 3] {
            set scan_input [$flop findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            set previous [[$flop findITerm QN] getNet]
            incr flops
        }
    }

    # Into bank 0 and from bank to bank. Bank 3 drives scan_out straight, because a latch there
    # would launch on the falling edge and miss the output budget in functional mode.
    set pin_box [$entry getBBox]
    insert_lockup scan_lockup_${k}_bank0 $previous [list $entry] [list [$pin_box xMin] [$pin_box yMin]]
    incr latches
    foreach source [lrange $banks 0 2] target [lrange $banks 1 3] index {1 2 3} {
        set net [[$source findITerm "scan_out\[$k\]"] getNet]
        set load [$target findITerm "scan_in\[$k\]"]
        set box [$load getBBox]
        insert_lockup scan_lockup_${k}_bank$index $net [list $load] [list [$box xMin] [$box yMin]]
        incr latches
    }
    utl::info FLW 940 "scan chain $k: $flops top flops, $latches lockup latches"
}
