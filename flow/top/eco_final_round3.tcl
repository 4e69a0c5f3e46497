# Final top, third ECO round: edits only, for the misses of the second round's sign-off
#
# The second round's sign-off (top-final-eco) failed on two lookup port registers at the notch,
# which the port edit of the rounds could not move, and on 8 pins over the slew limit at SS:
# - u_lookup_front.bank_lookup_valid[2] stands at x = 365 um beside bank 2's lookup pins, 135 um
#   east of clk_east_root, whose cluster buffer (clk_cluster_3) it alone loads. The long wire puts
#   it 74 ps after the port registers' mean at SS, against 55.6. Here a buffer of its own, fed
#   from the delay chain two stages above clk_east_root, drives that wire, which takes the two
#   delay buffers and the root's 42 fF out of its path, about 35 ps by the second round's timing.
#   The edit applies while the paths that it launches into bank 2 keep more than 45 ps of hold.
# - u_lookup_front.bank_lookup_valid[3] hangs alone on clk_north_root, about 50 ps before the
#   mean, and its lookup_addr paths pass two hold buffers of about 110 ps each. It missed setup
#   by 5.8 ps. A delay buffer of its own in front of its clock pin makes it about 15 ps later at
#   SS. The edit applies while its setup slack is under 10 ps, the hold slack of the paths into
#   it over 25 ps, and the setup slack of the paths that it launches over 30 ps.
# - The slew pins end wires that the first round's fresh routing laid longer than the repair's
#   placement estimates. A repair that adds buffers makes new nets with new estimates, and routing
#   the 698 nets of such a round (30% slew margin) had 99 violations left after 15 iterations
#   (top-final-eco-6), so each pin's driver is made larger instead, with no new net, by
#   flow/common/eco_slew_upsize.tcl, which the round sources after this file.
# Each edit names what it found. Where a register or its tree is not as described, as on a top
# built again on other bank views, the edit names what it found instead and leaves the register
# as it is; sign-off then judges the result as it does any other.

proc round3_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc round3_pin {inst mterm} {
    sta::find_pin "[$inst getName]/$mterm"
}

# Worst slack of the paths to (-to) or from (-from) a pin, over the session's corners, in ps
proc round3_slack {direction pin min_max} {
    set worst 1e30
    foreach path [find_timing_paths $direction $pin -path_delay $min_max -group_path_count 1] {
        set slack [get_property $path slack]
        if {$slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# u_lookup_front.u_address_gate: the enable of the lookup address's clock gate comes from the
# lookup_valid port through the port's hold and input buffers, and the gate's clock arrives about
# 70 ps after the port registers' mean clock, where the shift SDC puts the port with no minimum
# delay. On the top built on the final bank's views after its ECO, the second round left that
# enable 15.0 ps short of hold at FF in shift, and the third 17.1 ps in shift and 1.4 ps in func
# (top-final-eco-10, -11); its setup slack in func is 373.7 ps at SS. Here the enable gets a hold
# buffer of its own (an HB4xp67, about 36 ps at FF and 110 ps at SS), placed at the gate, while its
# hold slack in this session is under 10 ps and its setup slack over 150 ps.
set gate_name {u_lookup_front.u_address_gate.u_cell}
set gate [$block findInst $gate_name]
if {$gate eq "NULL" || [$gate findITerm ENA] eq "NULL" || [[$gate findITerm ENA] getNet] eq "NULL"} {
    utl::warn FLW 946 "$gate_name: no clock gate with a connected enable, left as it is"
} else {
    set enable [$gate findITerm ENA]
    set enable_pin [round3_pin $gate ENA]
    set enable_setup [round3_slack -to $enable_pin max]
    set enable_hold [round3_slack -to $enable_pin min]
    if {$enable_hold < 10 && $enable_setup > 150} {
        set enable_net [$enable getNet]
        lassign [eco_names eco_enable_hold_ eco_enable_hold_net_] pad_name pad_output_name
        set pad [odb::dbInst_create $block [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R] $pad_name]
        set pad_output [odb::dbNet_create $block $pad_output_name]
        [$pad findITerm A] connect $enable_net
        [$pad findITerm Y] connect $pad_output
        $enable disconnect
        $enable connect $pad_output
        $pad setLocation {*}[$gate getLocation]
        $pad setPlacementStatus PLACED
        utl::info FLW 947 [format "%s/ENA: hold %.1f ps, setup %.1f ps, now behind %s on %s" \
            $gate_name $enable_hold $enable_setup $pad_name [$enable_net getName]]
    } else {
        utl::info FLW 948 [format "%s/ENA: hold %.1f ps, setup %.1f ps, left as it is" \
            $gate_name $enable_hold $enable_setup]
    }
}

# Port input registers short of hold in shift, as on the base: flow/top/eco_port_hold.tcl
source [file join [file dirname [info script]] eco_port_hold.tcl]

# bank_lookup_valid[2]: its own driver for the long wire, from two delay stages above the root,
# where the paths that it launches into bank 2 keep more than 45 ps of hold slack
set late_name {u_lookup_front.bank_lookup_valid\[2\]$_SDFF_PP0_}
# The tree as described: the register alone on a cluster buffer, under clk_east_root, which stands
# behind two delay buffers. Anything else is named and left as it is.
proc round3_late_tree {late} {
    if {$late eq "NULL"} {
        return "no such register"
    }
    set cluster [round3_driver [[$late findITerm CLK] getNet]]
    if {$cluster eq "NULL" || [$cluster findITerm A] eq "NULL"
            || [llength [[[$cluster findITerm Y] getNet] getITerms]] != 2} {
        return "its clock is not a cluster buffer with one sink"
    }
    set root [round3_driver [[$cluster findITerm A] getNet]]
    set up1 [expr {$root eq "NULL" ? "NULL" : [round3_driver [[$root findITerm A] getNet]]}]
    set up2 [expr {$up1 eq "NULL" ? "NULL" : [round3_driver [[$up1 findITerm A] getNet]]}]
    if {$up2 eq "NULL" || [$root getName] ne "clk_east_root" || ![string match clk_delay_* [$up1 getName]]
            || ![string match clk_delay_* [$up2 getName]]} {
        return "the tree above [$cluster getName] is not clk_east_root behind two delay buffers"
    }
    return [list $cluster $root $up1 $up2]
}
set late [$block findInst $late_name]
set tree [round3_late_tree $late]
if {[llength $tree] != 4} {
    utl::warn FLW 950 "$late_name: $tree, left as it is"
    set launched_hold -1e30
} else {
    lassign $tree cluster root up1 up2
    set late_clock [round3_pin $late CLK]
    set arrival [get_property $late_clock arrival_max_rise]
    set launched_hold [round3_slack -from $late_clock min]
}
if {[llength $tree] != 4} {
    # named above
} elseif {$launched_hold > 45} {
    set tap_net [[$up2 findITerm A] getNet]
    lassign [eco_names eco_port_tap_ eco_port_tap_net_] tap_name tap_output_name
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] $tap_name]
    set tap_output [odb::dbNet_create $block $tap_output_name]
    $tap_output setSigType CLOCK
    [$tap findITerm A] connect $tap_net
    [$tap findITerm Y] connect $tap_output
    set cluster_input [$cluster findITerm A]
    $cluster_input disconnect
    $cluster_input connect $tap_output
    $tap setLocation {*}[$up2 getLocation]
    $tap setPlacementStatus PLACED
    utl::info FLW 953 [format "%s: clock %.1f ps at SS, hold of its launches %.1f ps, now from %s on %s, ahead of %s, %s and %s" \
        [$late getName] $arrival $launched_hold $tap_name [$tap_net getName] [$up2 getName] [$up1 getName] [$root getName]]
} else {
    utl::info FLW 957 [format "%s: clock %.1f ps at SS, hold of its launches %.1f ps, left as it is" \
        [$late getName] $arrival $launched_hold]
}

# bank_lookup_valid[3]: a delay buffer in front of its clock pin, while its setup slack is under
# 10 ps, the hold slack of the paths into it is over 25 ps, and the setup slack of the paths that
# it launches is over 30 ps
set early_name {u_lookup_front.bank_lookup_valid\[3\]$_SDFF_PP0_}
set early [$block findInst $early_name]
if {$early eq "NULL"} {
    utl::warn FLW 954 "no $early_name, nothing to delay"
    return
}
set setup [round3_slack -to [round3_pin $early D] max]
set hold [expr {min([round3_slack -to [round3_pin $early D] min], [round3_slack -to [round3_pin $early SI] min])}]
set launched_setup [round3_slack -from [round3_pin $early CLK] max]
if {$setup < 10 && $hold > 25 && $launched_setup > 30} {
    set clock_pin [$early findITerm CLK]
    set clock_net [$clock_pin getNet]
    lassign [eco_names eco_port_delay_ eco_port_delay_net_] delay_name delay_output_name
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] $delay_name]
    set delay_output [odb::dbNet_create $block $delay_output_name]
    $delay_output setSigType CLOCK
    [$delay findITerm A] connect $clock_net
    [$delay findITerm Y] connect $delay_output
    $clock_pin disconnect
    $clock_pin connect $delay_output
    $delay setLocation {*}[$early getLocation]
    $delay setPlacementStatus PLACED
    utl::info FLW 955 [format "%s: setup %.1f ps, hold %.1f ps, launched setup %.1f ps, clock now behind %s" \
        [$early getName] $setup $hold $launched_setup $delay_name]
} else {
    utl::info FLW 956 [format "%s: setup %.1f ps, hold %.1f ps, launched setup %.1f ps, left as it is" \
        [$early getName] $setup $hold $launched_setup]
}

