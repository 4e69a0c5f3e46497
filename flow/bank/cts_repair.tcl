# Bank clock tree: macro clock pins, then timing repair against the built tree

set block [ord::get_db_block]

# Register tree leaves below one net, through buffers and inverters but not through gates
proc bank_clock_leaves {net} {
    set leaves {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        set drives_registers 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[regexp {^(SDF|DFF|DLL|DHL)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set drives_registers 1
            }
        }
        if {$drives_registers} {
            lappend leaves $current
        }
    }
    return $leaves
}

proc bank_driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return ""
}

# Macro clock pins
# Each macro joins the leaf of the register tree whose buffer stands nearest its clock pin, so it
# is clocked with the registers around it and not ahead of them.
foreach entry $::bank_macro_clocks {
    lassign $entry inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    set nearest_distance 0
    foreach leaf [bank_clock_leaves [$block findNet $net_name]] {
        set location [bank_driver_location $leaf]
        if {$location eq ""} continue
        set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        utl::error FLW 951 "no register leaf below $net_name for $inst_name"
    }
    $iterm connect $nearest
    utl::info FLW 952 "$inst_name/$pin_name on [$nearest getName],\
[format %.1f [ord::dbu_to_microns $nearest_distance]] um from its buffer"
}

# Gated and free branches
# The tree builder balances each gate's subtree on its own, so the registers on ungated leaves
# arrive about 80 ps before the gated majority at SS. The registers of every leaf whose sinks
# arrive early get a buffer of their own in front, pass by pass, until they lie within 12 ps of
# the median sink as it stood before the first pass. Gates on the same leaf keep their place, so
# their subtrees do not move. The buffer is a BUFx8, since a BUFx4 on a spread leaf of ten
# registers gave 77 ps of clock slew at TT, where 60 ps are allowed.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set generated_sinks {}
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        foreach pin [all_registers -clock $clock -clock_pins] {
            dict set generated_sinks [get_full_name $pin] 1
        }
    }
}
set master_clocks [lsearch -all -inline -not [lmap clock [all_clocks] {
    expr {[get_property $clock is_generated] ? "" : $clock}}] {}]
set inserted 0
foreach clock $master_clocks {
    for {set pass 0} {$pass < 6} {incr pass} {
        set leaves [dict create]
        set arrivals {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[dict exists $generated_sinks [get_full_name $pin]]} continue
            set arrival [get_property $pin arrival_max_rise]
            lappend arrivals $arrival
            dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] [list $pin $arrival]
        }
        if {$pass == 0} {
            set arrivals [lsort -real $arrivals]
            set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
        }
        set early 0
        dict for {leaf sinks} $leaves {
            set times [lmap sink $sinks {lindex $sink 1}]
            if {[tcl::mathop::+ {*}$times] / [llength $times] >= $target - 12} continue
            insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [get_nets $leaf] \
                -load_pins [lmap sink $sinks {lindex $sink 0}] \
                -buffer_name clock_delay_$inserted -net_name clock_delay_net_$inserted
            incr inserted
            incr early
        }
        if {!$early} break
        estimate_parasitics -placement
        utl::info FLW 953 "[get_name $clock] pass $pass: $early early leaves, median sink at\
[format %.1f $target] ps"
    }
}
utl::info FLW 954 "$inserted clock delay buffers"

# Port budgets count from the registers' mean clock arrival, which exists only now, so the
# constraints are read again before the repair.
set ::clock_tree_built 1
source $::env(BANK_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold

# In shift the AXI4-Lite inputs count from the mean arrival of clk, about 30 ps ahead of the AXI
# registers, while func counts them from clk_axi. The flow reads only the func constraints, so
# the same minimum delay is added against clk for the hold repair.
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready
    axi_arvalid axi_araddr[*] axi_rready}]
set_input_delay {*}[at_mean_arrival clk] -min 0 -add_delay $axi_inputs

repair_timing_helper
detailed_placement
check_placement -verbose
