# Top ECO edit: hold buffers for port input registers that are short of hold in shift
#
# The shift SDC times every data input against the mean clock of the clk registers with every
# clock gate open, which on the final top falls about 16 ps before the functional mode's, with
# the same minimum input delay of 0. The ECO's hold repair reads such paths on placement
# estimates for the nets that it makes, and routing did not keep them: on the top built on the
# final bank's views after its ECO, the third round left four lookup_addr registers 9.9 to 12.6 ps
# short of hold at FF in shift and 3.1 to 5.8 ps over it in func, with about 310 ps of setup slack
# at SS, and bank_lookup_valid[1] 2.4 ps short in shift (top-final-eco-12).
# Here each register pin that a data input reaches with under ECO_PORT_HOLD_SLACK ps of hold
# slack (20 by default) in this session, which reads the functional mode, and whose setup slack
# stays over 150 ps, gets a hold buffer of its own (an HB4xp67, about 36 ps at FF and 110 ps at
# SS), placed at the register. The scan and reset inputs are left out: the functional mode that
# this session reads holds scan_en, the round's own repair serves the scan inputs in shift, and the
# resets have no hold check. Each pin is named with what was done to it.

set port_hold_limit 20
if {[info exists ::env(ECO_PORT_HOLD_SLACK)]} {
    set port_hold_limit $::env(ECO_PORT_HOLD_SLACK)
}

# Worst setup slack of the paths to a pin, over the session's corners, in ps
proc port_hold_setup {pin} {
    set worst 1e30
    foreach path [find_timing_paths -to $pin -path_delay max -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

set port_inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {![string match scan_* $name] && $name ni {clk rst_n axi_aresetn}} {
        lappend port_inputs $port
    }
}
# The path ends are read first: a later find_timing_paths frees them, and their pins stay.
set port_rows {}
foreach path [find_timing_paths -from $port_inputs -path_delay min -group_path_count 200 \
        -endpoint_path_count 1 -slack_max $port_hold_limit] {
    lappend port_rows [list [get_property $path endpoint] [get_property $path slack] \
        [get_full_name [get_property $path startpoint]]]
}
utl::info FLW 966 "[llength $port_rows] register pins from data inputs with hold under $port_hold_limit ps"
foreach row $port_rows {
    lassign $row pin hold start
    set pin_name [get_full_name $pin]
    set load [sta::sta_to_db_pin $pin]
    if {$load eq "NULL" || $load eq "" || [[[$load getInst] getMaster] isBlock] || [$load getNet] eq "NULL"} {
        utl::warn FLW 967 "$pin_name: not a cell pin with a net, left as it is"
        continue
    }
    set setup [port_hold_setup $pin]
    if {$setup <= 150} {
        utl::info FLW 968 [format "%s: hold %.1f ps from %s, setup %.1f ps, left as it is" \
            $pin_name $hold $start $setup]
        continue
    }
    set inst [$load getInst]
    set load_net [$load getNet]
    lassign [eco_names eco_port_hold_ eco_port_hold_net_] pad_name pad_output_name
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R] $pad_name]
    set pad_output [odb::dbNet_create $block $pad_output_name]
    [$pad findITerm A] connect $load_net
    [$pad findITerm Y] connect $pad_output
    $load disconnect
    $load connect $pad_output
    $pad setLocation {*}[$inst getLocation]
    $pad setPlacementStatus PLACED
    utl::info FLW 969 [format "%s: hold %.1f ps from %s, setup %.1f ps, now behind %s on %s" \
        $pin_name $hold $start $setup $pad_name [$load_net getName]]
}
