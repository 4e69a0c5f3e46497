# Scan chains stitched by location after global placement
#
# Each chain takes an equal share of the scan flops, cut from west to east, and runs down the
# west half of its strip and back up the east half, so that both ends lie near the pins. Within
# a chain the flops of one clock follow each other, and a lockup latch on the launching flop's
# clock is placed wherever the clock changes and before the chain leaves the level. SDFH has only
# QN, so a chain of odd length ends on an inverter and every chain shifts without inversion.
#
# Settings (environment):
#   SCAN_CHAINS               number of chains (4)
#   SCAN_IN_PORT, SCAN_OUT_PORT   bus names of the chain ports (scan_in, scan_out)
#   SCAN_FLOP_MASTERS         glob of the scan flops (SDFH*)
#   SCAN_LOCKUP_CELL          latch that is transparent while its clock is low (DLLx1_ASAP7_75t_L)
#   SCAN_INVERTER_CELL        inverter for odd chains (INVx2_ASAP7_75t_L)
#   SCAN_BUFFER_CELL          buffer that drives each scan_out port (BUFx2_ASAP7_75t_L)
#   SCAN_SYNC_FIRST_STAGES    glob of synchronizer first stages, kept ahead of their second stage
#   SCAN_CHAIN_REPORT         file that lists every chain in shift order

proc scan_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set chain_count [scan_setting SCAN_CHAINS 4]
set in_port [scan_setting SCAN_IN_PORT scan_in]
set out_port [scan_setting SCAN_OUT_PORT scan_out]
set flop_masters [scan_setting SCAN_FLOP_MASTERS SDFH*]
set lockup_master_name [scan_setting SCAN_LOCKUP_CELL DLLx1_ASAP7_75t_L]
set inverter_master_name [scan_setting SCAN_INVERTER_CELL INVx2_ASAP7_75t_L]
set buffer_master_name [scan_setting SCAN_BUFFER_CELL BUFx2_ASAP7_75t_L]
set sync_first_stages [scan_setting SCAN_SYNC_FIRST_STAGES ""]

set db [ord::get_db]
set block [ord::get_db_block]
set lockup_master [$db findMaster $lockup_master_name]
set inverter_master [$db findMaster $inverter_master_name]
set buffer_master [$db findMaster $buffer_master_name]
if {$lockup_master eq "NULL" || $inverter_master eq "NULL" || $buffer_master eq "NULL"} {
    utl::error FLW 940 "scan cells $lockup_master_name, $inverter_master_name or $buffer_master_name\
not in the library"
}

# Clock of each flop, by the SDC's clocks
# A generated clock wins over its master, so registers behind a gate that defines a clock join
# that clock's group.
set flop_clock [dict create]
set master_clocks {}
set generated_clocks {}
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        lappend generated_clocks $clock
    } else {
        lappend master_clocks $clock
    }
}
set clocks [concat $master_clocks $generated_clocks]
foreach clock $clocks {
    foreach register [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $register]
        dict set flop_clock [$inst getName] [get_name $clock]
    }
}

# New cells stand on the flop they follow, and detailed placement legalizes them.
proc scan_place_beside {inst anchor} {
    $inst setLocation {*}[$anchor getLocation]
    $inst setPlacementStatus PLACED
}

proc scan_lockup {block master previous source chain index} {
    set latch [odb::dbInst_create $block $master "scan_lockup_${chain}_$index"]
    [$latch findITerm D] connect $source
    [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
    set output [odb::dbNet_create $block "scan_lockup_${chain}_${index}_q"]
    [$latch findITerm Q] connect $output
    scan_place_beside $latch $previous
    return $output
}

# The tie or buffer that held a chain output low goes once it drives nothing.
proc scan_drop_driver {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        lappend drivers [$iterm getInst]
    }
    foreach driver $drivers {
        set outputs [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] ? $iterm : ""}}]
        if {[llength [lsearch -all -inline -not $outputs {}]] == 1} {
            odb::dbInst_destroy $driver
        }
    }
    odb::dbNet_destroy $net
}

# Scan flops with their places
set flops {}
foreach inst [$block getInsts] {
    if {![string match $flop_masters [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {![dict exists $flop_clock $name]} {
        utl::error FLW 941 "scan flop $name has no clock"
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] [dict get $flop_clock $name]]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    utl::error FLW 942 "$flop_count scan flops for $chain_count chains"
}

# Chain ports, sorted west to east
set ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm "$in_port\[$chain\]"]
    set scan_out [$block findBTerm "$out_port\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        utl::error FLW 943 "no port $in_port\[$chain\] or $out_port\[$chain\]"
    }
    set box [$scan_in getBBox]
    lappend ports [list $chain [$box xMin]]
}
set chains_west_to_east [lmap port [lsort -integer -index 1 $ports] {lindex $port 0}]

# Order within one strip: down the west half and up the east half, in bands of 16 rows,
# alternating direction in each band
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr {16 * $site_height}]
proc scan_strip_order {members band} {
    set by_x [lsort -integer -index 1 $members]
    set half [expr {[llength $by_x] / 2}]
    set order {}
    foreach side {west east} part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] {
        set bands [dict create]
        foreach flop $part {
            dict lappend bands [expr {[lindex $flop 2] / $band}] $flop
        }
        set rows [lsort -integer -decreasing [dict keys $bands]]
        if {$side eq "east"} {
            set rows [lreverse $rows]
        }
        set eastward 1
        foreach row $rows {
            set line [lsort -integer -index 1 [dict get $bands $row]]
            if {!$eastward} {
                set line [lreverse $line]
            }
            lappend order {*}$line
            set eastward [expr {!$eastward}]
        }
    }
    return $order
}

# Strips of equal count, west to east, and the clock groups within each
set by_x [lsort -integer -index 1 $flops]
set chains [dict create]
for {set strip 0} {$strip < $chain_count} {incr strip} {
    set first [expr {$strip * $flop_count / $chain_count}]
    set last [expr {($strip + 1) * $flop_count / $chain_count - 1}]
    set groups [dict create]
    foreach flop [lrange $by_x $first $last] {
        dict lappend groups [lindex $flop 3] $flop
    }
    set order {}
    foreach clock [lsort [dict keys $groups]] {
        lappend order {*}[lmap flop [scan_strip_order [dict get $groups $clock] $band] {lindex $flop 0}]
    }
    dict set chains [lindex $chains_west_to_east $strip] $order
}

# Synchronizer pairs
# A first stage may feed only its second stage, so the second stage follows it in the chain.
# A second stage taken from another chain is paid back by that chain's last flop.
if {$sync_first_stages ne ""} {
    foreach inst [$block getInsts] {
        if {![string match $flop_masters [[$inst getMaster] getName]]} continue
        if {![string match $sync_first_stages [$inst getName]]} continue
        set second ""
        foreach load [[[$inst findITerm QN] getNet] getITerms] {
            set load_inst [$load getInst]
            if {[string match $flop_masters [[$load_inst getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
                set second $load_inst
            } elseif {[[$load getMTerm] getIoType] eq "INPUT" && [llength [$load_inst getITerms]] <= 4} {
                set output [lsearch -inline -exact -not [lmap iterm [$load_inst getITerms] {
                    expr {[$iterm isOutputSignal] ? [$iterm getNet] : ""}}] {}]
                if {$output eq "" || $output eq "NULL"} continue
                foreach next [$output getITerms] {
                    set next_inst [$next getInst]
                    if {[string match $flop_masters [[$next_inst getMaster] getName]] && [[$next getMTerm] getName] eq "D"} {
                        set second $next_inst
                    }
                }
            }
        }
        if {$second eq ""} {
            utl::error FLW 944 "synchronizer stage [$inst getName] feeds no second stage"
        }
        dict for {chain order} $chains {
            set position [lsearch -exact $order $second]
            if {$position >= 0} {
                dict set chains $chain [lreplace $order $position $position]
                set second_chain $chain
            }
        }
        dict for {chain order} $chains {
            set position [lsearch -exact $order $inst]
            if {$position < 0} continue
            set order [linsert $order [expr {$position + 1}] $second]
            if {$chain != $second_chain} {
                set moved [lindex $order end]
                if {$moved eq $second || $moved eq $inst} {
                    set moved [lindex $order 0]
                    set order [lrange $order 1 end]
                } else {
                    set order [lrange $order 0 end-1]
                }
                dict set chains $second_chain [linsert [dict get $chains $second_chain] 0 $moved]
            }
            dict set chains $chain $order
        }
    }
}

# Stitching
set lockups 0
set inverters 0
set report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [dict get $chains $chain]
    set scan_in [$block findBTerm "$in_port\[$chain\]"]
    set scan_out [$block findBTerm "$out_port\[$chain\]"]
    set source [$scan_in getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "$in_port\[$chain\]"]
        $scan_in connect $source
    }
    set previous ""
    set index 0
    foreach flop $order {
        set clock [dict get $flop_clock [$flop getName]]
        if {$previous ne "" && $clock ne [dict get $flop_clock [$previous getName]]} {
            set source [scan_lockup $block $lockup_master $previous $source $chain $index]
            incr lockups
        }
        set scan_data [$flop findITerm SI]
        $scan_data disconnect
        $scan_data connect $source
        set source [[$flop findITerm QN] getNet]
        set previous $flop
        incr index
    }

    # Chain end: lockup latch, inverter for an odd chain, and a buffer at the port
    set source [scan_lockup $block $lockup_master $previous $source $chain $index]
    incr lockups
    if {[llength $order] % 2} {
        set inverter [odb::dbInst_create $block $inverter_master "scan_invert_$chain"]
        [$inverter findITerm A] connect $source
        set source [odb::dbNet_create $block "scan_invert_${chain}_out"]
        [$inverter findITerm Y] connect $source
        scan_place_beside $inverter $previous
        incr inverters
    }
    set port_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$port_buffer findITerm A] connect $source
    set source [odb::dbNet_create $block "scan_out_buffer_${chain}_out"]
    [$port_buffer findITerm Y] connect $source
    scan_place_beside $port_buffer $previous
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $source
    if {$old_net ne "NULL"} {
        scan_drop_driver $old_net
    }

    set polarity [expr {[llength $order] % 2 ? "inverted at the end" : "even"}]
    utl::info FLW 945 "chain $chain: [llength $order] flops, $polarity"
    lappend report "chain $chain [llength $order]"
    foreach flop $order {
        lappend report "  [$flop getName] [dict get $flop_clock [$flop getName]]"
    }
}
utl::info FLW 946 "stitched $flop_count flops into $chain_count chains with $lockups lockup latches\
and $inverters inverters"

if {[info exists ::env(SCAN_CHAIN_REPORT)]} {
    set file [open $::env(SCAN_CHAIN_REPORT) w]
    puts $file [join $report \n]
    close $file
}
