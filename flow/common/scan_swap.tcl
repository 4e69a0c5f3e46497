# Scan flop swap: every DFFHQN becomes the SDFH of the same drive and Vt

# Synthesis maps to DFFHQN only (DFFHQx4 is barred), and each has an SDFH twin with the
# same D, CLK and QN pins. Until the chains are stitched, each scan input takes its own
# flop's output, so the placer sees no chain nets and no scan input floats.
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
    utl::error FLW 930 "no scan_en port to drive the scan enables"
}
set scan_enable [$scan_enable_port getNet]

# The pin lists differ, so each flop is rebuilt under its own name rather than swapped.
set swapped {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue
    set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
    if {$twin eq "NULL"} {
        utl::error FLW 931 "$master_name has no scan twin"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
        utl::error FLW 932 "flop $name drives nothing"
    }

    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect [dict get $nets QN]
    dict incr swapped [$twin getName]
}

# Left-over flops without a twin
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDFL|DHL|DLL)} $name]} {
        utl::error FLW 933 "[$inst getName] ($name) has no scan twin"
    }
}

dict for {master count} $swapped {
    utl::info FLW 934 "swapped $count flops to $master"
}
