# ECO edit: a hold buffer for each register pin that is near a hold miss and far from a setup one
#
# Sourced in a repair session of flow/common/eco.tcl, which loads every corner of one mode. On the
# base top, the round that routes the third round's violations afresh (with larger slew drivers)
# took the hold slack of u_dispatcher.port[1].set[0] at FF from -3.8 to -9.8 ps in the ECO's own
# check, and the swap round after it could bring it only to -0.1 ps, which sign-off read as a miss
# (top-base-trial-4). Here every data pin of a register or latch whose hold slack in this session
# is under ECO_HOLD_PAD_SLACK ps (10 by default) and whose worst setup slack stays over
# ECO_HOLD_PAD_SETUP ps (150 by default) gets a hold buffer of its own (an HB4xp67_ASAP7_75t_R,
# about 36 ps at FF and 110 ps at SS), placed at the register. Pins of the banks and macros are
# left out. The session times the corners together, where clk_axi takes a latency mixed from them,
# so a clk_axi pin can read short of hold here and not in sign-off; the setup bar keeps such a
# buffer off every path that it could make too slow. Each pin is named with what was done to it.

set hold_pad_limit 10
if {[info exists ::env(ECO_HOLD_PAD_SLACK)]} {
    set hold_pad_limit $::env(ECO_HOLD_PAD_SLACK)
}
set hold_pad_setup 150
if {[info exists ::env(ECO_HOLD_PAD_SETUP)]} {
    set hold_pad_setup $::env(ECO_HOLD_PAD_SETUP)
}
set hold_pad_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]

# Worst setup slack of the paths to a pin, over the session's corners, in ps
proc hold_pad_setup {pin} {
    set worst 1e30
    foreach path [find_timing_paths -to $pin -path_delay max -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# The path ends are read first: a later find_timing_paths frees them, and their pins stay.
set hold_pad_rows {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $hold_pad_limit] {
    lappend hold_pad_rows [list [get_property $path endpoint] [get_property $path slack] \
        [get_full_name [get_property $path startpoint]]]
}
utl::info FLW 976 "[llength $hold_pad_rows] path ends with hold under $hold_pad_limit ps"
set hold_pad_count 0
set hold_pad_done {}
foreach row $hold_pad_rows {
    lassign $row pin hold start
    set pin_name [get_full_name $pin]
    if {$pin_name in $hold_pad_done} continue
    lappend hold_pad_done $pin_name
    set load [sta::sta_to_db_pin $pin]
    if {$load eq "NULL" || $load eq "" || [[[$load getInst] getMaster] isBlock] || [$load getNet] eq "NULL"} {
        utl::info FLW 977 [format "%s: hold %.1f ps from %s, not a cell pin with a net, left as it is" \
            $pin_name $hold $start]
        continue
    }
    set setup [hold_pad_setup $pin]
    if {$setup <= $hold_pad_setup} {
        utl::info FLW 978 [format "%s: hold %.1f ps from %s, setup %.1f ps, left as it is" \
            $pin_name $hold $start $setup]
        continue
    }
    set inst [$load getInst]
    set load_net [$load getNet]
    lassign [eco_names eco_hold_pad_ eco_hold_pad_net_] pad_name pad_output_name
    set pad [odb::dbInst_create $block $hold_pad_master $pad_name]
    set pad_output [odb::dbNet_create $block $pad_output_name]
    [$pad findITerm A] connect $load_net
    [$pad findITerm Y] connect $pad_output
    $load disconnect
    $load connect $pad_output
    $pad setLocation {*}[$inst getLocation]
    $pad setPlacementStatus PLACED
    incr hold_pad_count
    utl::info FLW 979 [format "%s: hold %.1f ps from %s, setup %.1f ps, now behind %s on %s" \
        $pin_name $hold $start $setup $pad_name [$load_net getName]]
}
utl::info FLW 980 "$hold_pad_count hold buffers added"
