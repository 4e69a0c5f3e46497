# ECO round on a routed block, set up by ECO_* variables in the environment

set script [file normalize [info script]]
set work $::env(ECO_WORK)
set summary [file join $work summary.txt]
file mkdir $work

proc note {text} {
    puts "ECO: $text"
    set file [open $::summary a]
    puts $file $text
    close $file
}

# Chain of sessions
# OpenROAD holds one SDC at a time, so the round is a chain of sessions of this script: each mode
# checked on the routed input, a repair pass per mode and one more of the first mode (the later
# modes' hold buffers can cost it), the routing, and each mode checked on the result.
if {![info exists ::env(ECO_STEP)]} {
    file delete $summary
    set modes $::env(ECO_MODES)
    set repaired [file join $work repaired.odb]
    set steps {}
    foreach mode $modes {
        lappend steps [list check $mode $::env(ECO_INPUT) before]
    }
    # A round with ECO_ROUTE_ONLY set repairs nothing: it routes the input's violations afresh.
    # One with ECO_EDITS_ONLY set makes its edits in one session and repairs nothing.
    if {[info exists ::env(ECO_EDITS_ONLY)] && $::env(ECO_EDITS_ONLY)} {
        set steps [list [list check [lindex $modes 0] $::env(ECO_INPUT) before] \
            [list repair [lindex $modes 0] $::env(ECO_INPUT) pass0] \
            [list route [lindex $modes 0] $repaired route]]
    } elseif {[info exists ::env(ECO_ROUTE_ONLY)] && $::env(ECO_ROUTE_ONLY)} {
        set steps {}
        file delete [file join $work snapshot.txt]
        lappend steps [list route [lindex $modes 0] $::env(ECO_INPUT) route]
    } else {
        set input $::env(ECO_INPUT)
        set passes [concat $modes [lindex $modes 0]]
        foreach mode $passes pass [lsearch -all $passes *] {
            lappend steps [list repair $mode $input pass$pass]
            set input $repaired
        }
        lappend steps [list route [lindex $modes 0] $repaired route]
    }
    foreach mode $modes {
        lappend steps [list check $mode $::env(ECO_OUTPUT) after]
    }
    foreach step $steps {
        lassign $step kind mode database tag
        puts "ECO: session $kind $mode $tag"
        set start [clock seconds]
        set ::env(ECO_STEP) $kind
        set ::env(ECO_MODE) $mode
        set ::env(ECO_DATABASE) $database
        set ::env(ECO_TAG) $tag
        set ::env(ECO_SESSION_LOG) [file join $work $kind-$mode-$tag.log]
        set again [file join $work route_again]
        for {set try 1} {1} {incr try} {
            file delete $again
            if {![catch {exec openroad -exit -no_splash -threads $::env(ECO_THREADS) $script \
                    |& tee $::env(ECO_SESSION_LOG) >@ stdout} message]} {
                break
            }
            if {[file exists $again] && $try < 4} {
                puts "ECO: session $kind $mode $tag starts again with the pins in no_access.txt"
                continue
            }
            puts "ECO ERROR: session $kind $mode $tag failed: $message"
            exit 1
        }
        puts "ECO: session $kind $mode $tag took [expr {([clock seconds] - $start) / 60}] min"
    }
    puts "ECO: summary"
    set file [open $summary]
    puts -nonewline [read $file]
    close $file
    exit 0
}

set step $::env(ECO_STEP)
set mode $::env(ECO_MODE)
set tag $::env(ECO_TAG)
set snapshot [file join $work snapshot.txt]
set input_spef [file join $work input.spef]
set output_spef [file rootname $::env(ECO_OUTPUT)].spef

# Libraries and design
define_corners {*}$::env(ECO_CORNERS)
foreach corner $::env(ECO_CORNERS) {
    foreach library $::env(ECO_LIBS_$corner) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(ECO_DATABASE)
set block [ord::get_db_block]
source $::env(ECO_SET_RC)
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS)
set_routing_layers -clock $::env(ECO_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ECO_SIGNAL_LAYERS) $::env(ECO_LAYER_ADJUSTMENT)

# Parasitics
# The LEF gives the cuts no resistance, so extraction takes the via figures of the platform's
# RC script, which are in kilohms.
proc extract {spef} {
    set file [open $::env(ECO_SET_RC)]
    foreach line [split [read $file] \n] {
        if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
        }
    }
    close $file
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
    write_spef $spef
}

# Placement estimates first, then the extracted wires over them: every net of the input keeps its
# extracted parasitics, and a net that a repair or an edit makes or changes gets an estimate from
# the placement, where it would otherwise have only its pins' load until it is routed.
proc read_parasitics {spef} {
    estimate_parasitics -placement
    foreach corner $::env(ECO_CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc read_mode {mode} {
    set ::clock_tree_built 1
    read_sdc $::env(ECO_SDC_$mode)
    # A freed port is still static in its mode, so it launches no path.
    if {[info exists ::env(ECO_FREE_PORTS_$mode)]} {
        set ports [get_ports $::env(ECO_FREE_PORTS_$mode)]
        unset_case_analysis $ports
        set_false_path -from $ports
    }
    set_propagated_clock [all_clocks]
}

# Worst slack and electrical violations per corner, and the worst clock pin slew of all corners
proc violations {check corner} {
    set file [file join $::work violations.rpt]
    report_check_types $check -violators -corner $corner > $file
    set count 0
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[string match *VIOLATED* $line]} {
            incr count
        }
    }
    close $channel
    return $count
}

proc report_figures {label} {
    foreach corner $::env(ECO_CORNERS) {
        set setup [sta::worst_slack -corner $corner -max]
        set hold [sta::worst_slack -corner $corner -min]
        note [format "%-6s %-6s %-3s setup %8.1f hold %7.1f  slew violations %3d  capacitance %3d" \
            $label $::mode $corner $setup $hold [violations -max_slew $corner] \
            [violations -max_capacitance $corner]]
    }
    set clock_pins [all_registers -clock_pins]
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
                lappend clock_pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    set worst 0
    set worst_pin ""
    foreach pin $clock_pins {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    note [format "%-6s %-6s all clock pin slew %5.1f at %s" $label $::mode $worst $worst_pin]
}

proc count_hold_buffers {label} {
    set count 0
    foreach inst [$::block getInsts] {
        if {[string match hold* [$inst getName]]} {
            incr count
        }
    }
    note "$label hold buffers $count"
}

# Check of one mode
if {$step eq "check"} {
    if {$tag eq "before"} {
        if {![file exists $input_spef] || $mode eq [lindex $::env(ECO_MODES) 0]} {
            extract $input_spef
        }
        read_parasitics $input_spef
        if {$mode eq [lindex $::env(ECO_MODES) 0]} {
            count_hold_buffers before
        }
    } else {
        read_parasitics $output_spef
        if {$mode eq [lindex $::env(ECO_MODES) 0]} {
            count_hold_buffers after
        }
    }
    read_mode $mode
    report_figures $tag
    report_checks -path_delay max -fields {fanout cap slew} -digits 1
    report_checks -path_delay min -fields {fanout cap slew} -digits 1
    exit 0
}

# The input's cells and nets, against which the route step finds what changed
proc write_snapshot {snapshot} {
    set file [open $snapshot w]
    foreach inst [$::block getInsts] {
        puts $file [list inst [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient]]
    }
    foreach net [$::block getNets] {
        set pins [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
        puts $file [list net [$net getName] {*}$pins]
    }
    close $file
}

# Names for a new cell and its output net, the first index that no earlier round has taken:
# a later round on an ECO's result finds the earlier round's cells already there.
proc eco_names {inst_prefix net_prefix} {
    for {set index 0} {1} {incr index} {
        if {[$::block findInst $inst_prefix$index] eq "NULL" && [$::block findNet $net_prefix$index] eq "NULL"} {
            return [list $inst_prefix$index $net_prefix$index]
        }
    }
}

# Repair pass of one mode
if {$step eq "repair"} {
    if {![file exists $snapshot] || $tag eq "pass0"} {
        write_snapshot $snapshot
    }
    read_parasitics $input_spef
    read_mode $mode
    set_dont_use $::env(ECO_DONT_USE)
    unset_dont_use $::env(ECO_HOLD_CELLS)

    set inserted_before [rsz::repair_design_buffer_count]
    if {$tag eq "pass0" && [info exists ::env(ECO_EDIT_TCL)]} {
        foreach edit $::env(ECO_EDIT_TCL) {
            source $edit
        }
        # Nets made in odb leave the estimator inconsistent (EST-0104 in the repair), so the
        # parasitics are read again: estimates for the new nets, the extracted wire for the rest.
        read_parasitics $input_spef
    }

    if {[info exists ::env(ECO_EDITS_ONLY)] && $::env(ECO_EDITS_ONLY)} {
        report_figures $tag
        write_db $::env(ECO_WORK)/repaired.odb
        exit 0
    }

    # Repaired nets lose their extracted parasitics and take placement estimates from then on,
    # which are shorter than the routed wire, so the slew margin also stands for that.
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
    note "$tag $mode repair_design inserted [expr {[rsz::repair_design_buffer_count] - $inserted_before}] buffers"

    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -verbose
    set hold_before [rsz::hold_buffer_count]
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -skip_pin_swap -verbose
    note "$tag $mode repair_timing -hold inserted [expr {[rsz::hold_buffer_count] - $hold_before}] buffers"
    report_figures $tag
    write_db $::env(ECO_WORK)/repaired.odb
    exit 0
}

# Placement and routing of the changes
if {$step eq "route"} {
    if {![file exists $snapshot]} {
        write_snapshot $snapshot
    }
    set cells [dict create]
    set pins [dict create]
    set file [open $snapshot]
    while {[gets $file line] >= 0} {
        if {[lindex $line 0] eq "inst"} {
            dict set cells [lindex $line 1] [lrange $line 2 end]
        } else {
            dict set pins [lindex $line 1] [lrange $line 2 end]
        }
    }
    close $file

    remove_fillers
    # ECO_ROUTE_ALL routes every signal net afresh, as the flow's routing stages do, in place of
    # the incremental routing of the changed nets and their neighbours. On the final top the
    # incremental routing of 1,327 nets stayed at 5,200 violations from the 5th to the 11th
    # iteration (top-final-eco-2), and with a wider neighbourhood (3,003 nets) its global routing
    # had not ended after 85 minutes on one thread (top-final-eco-3).
    set route_all [expr {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)}]
    if {!$route_all} {
        global_route -start_incremental
    }

    # Legalize new and resized cells only
    set locked {}
    set added 0
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name]} {
            incr added
            continue
        }
        if {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
            incr resized
            continue
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    # New cells may stand where the rows are full (a repeater at a channel's mouth found no site
    # within the default reach on the final top), and every other cell is locked.
    detailed_placement -max_displacement {150 60}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    # Fillers were taken out for the legalization and come back after routing
    set removed 0
    dict for {name before} $cells {
        if {[$block findInst $name] ne "NULL"} continue
        set master [[ord::get_db] findMaster [lindex $before 0]]
        if {$master ne "NULL" && ![$master isFiller] && [$master getType] ne "CORE_SPACER"} {
            incr removed
        }
    }
    note "route cells added $added, resized $resized, removed $removed"

    if {$route_all} {
        set cleared 0
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND}} continue
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
            $net clearGuides
        }
        note "route all signal nets routed afresh: $cleared wires removed"
        global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
            -congestion_report_file [file join $work congestion.rpt]
    }

    # Cells that were added, resized or moved, and their neighbours in the row, whose pin access
    # the router works out again. An unchanged neighbour's old wire can then end on a pin without
    # access (DRT-1231), so the neighbours' nets are routed again too.
    set changed_boxes {}
    foreach inst [expr {$route_all ? {} : [$block getInsts]}] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $cells $name] || [dict get $cells $name] ne $now} {
            set box [$inst getBBox]
            lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    # The router moves only the nets that it routes again: an unchanged net keeps its wire and has
    # no guide. Where a round changes too few nets among crowded old wires, their violations stay
    # (the final top's first round: 1,327 nets routed again, 5,200 violations from the 5th to the
    # 11th iteration). ECO_NEIGHBOUR_REACH (um, default 0.5) and ECO_NEIGHBOUR_ROWS (default 0)
    # widen the neighbourhood whose nets are routed again.
    set reach_um 0.5
    if {[info exists ::env(ECO_NEIGHBOUR_REACH)]} {
        set reach_um $::env(ECO_NEIGHBOUR_REACH)
    }
    set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
    set rows 0
    if {[info exists ::env(ECO_NEIGHBOUR_ROWS)]} {
        set rows $::env(ECO_NEIGHBOUR_ROWS)
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set neighbours [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $reach}]
        set x1 [expr {[$box xMax] + $reach}]
        set y0 [expr {[$box yMin] - $rows * $row_height}]
        set y1 [expr {[$box yMax] + $rows * $row_height}]
        foreach changed $changed_boxes {
            lassign $changed cx0 cy0 cx1 cy1
            if {$cx0 < $x1 && $cx1 > $x0 && $cy0 < $y1 && $cy1 > $y0} {
                dict set neighbours [$inst getName] 1
                break
            }
        }
    }

    # Pins that had no access in an earlier try of this round are routed afresh from the start
    set no_access [file join $work no_access.txt]
    set retried {}
    if {[file exists $no_access]} {
        set file [open $no_access]
        foreach pin [split [string trim [read $file]] \n] {
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                dict set retried [[$iterm getNet] getName] 1
            }
        }
        close $file
    }

    # Nets in the input's own routing violations are routed afresh as well
    if {[info exists ::env(ECO_INPUT_DRC)] && [file exists $::env(ECO_INPUT_DRC)]} {
        set file [open $::env(ECO_INPUT_DRC)]
        foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
            if {[$block findNet $name] ne "NULL"} {
                dict set retried $name 1
            }
        }
        close $file
        note "route nets in the input's violations [dict size $retried]"
    }

    # Nets whose pins changed or moved lose their wires and are routed again
    set touched {}
    foreach net [expr {$route_all ? {} : [$block getNets]}] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        set now [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
        set changed [expr {![dict exists $pins $name] || [dict get $pins $name] ne $now
            || [dict exists $retried $name]}]
        if {!$changed} {
            foreach iterm [$net getITerms] {
                if {[dict exists $neighbours [[$iterm getInst] getName]]} {
                    set changed 1
                    break
                }
            }
        }
        if {$changed} {
            lappend touched $net
        }
    }
    # The global router of a fresh session routes only nets created inside its incremental
    # window, so every touched net is rebuilt there under its own name, and loses its old wire
    # and guides with it. A rebuilt clock net also drops the tree's double-spacing rule: with it,
    # the base bank's round stayed at 665 violations for 60 iterations, 528 of them such nets
    # against the rails at their pins, and without it the same round routed clean in five.
    foreach net $touched {
        set name [$net getName]
        set fresh [odb::dbNet_create $block eco_rebuilt_net]
        $fresh setSigType [$net getSigType]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $fresh
        }
        foreach bterm [$net getBTerms] {
            $bterm disconnect
            $bterm connect $fresh
        }
        odb::dbNet_destroy $net
        $fresh rename $name
    }
    if {!$route_all} {
        note "route nets routed again [llength $touched]"
        global_route -end_incremental
    }

    # DRT-1231 names a pin without access on a net that was not touched. The pin goes into
    # no_access.txt and the session ends, and the chain starts the routing again from the
    # repaired database, where that pin's net is rebuilt with the touched ones. Routing on in
    # the same session with only the net's wire destroyed left the base bank's round at 665
    # violations from the 6th iteration to the 20th (release-1.0), where the round that found
    # the pin at its start routed clean (bank-base-eco-3). The error itself carries only its
    # number, so the pin is read from this session's log.
    set report [file rootname $::env(ECO_OUTPUT)]_drc.rpt
    if {[catch {detailed_route -output_drc $report -verbose 1 \
            -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)} message]} {
        if {![string match *DRT-1231* $message]} {
            puts "ECO ERROR: detailed_route: $message"
            exit 1
        }
        flush stdout
        after 2000
        set log [open $::env(ECO_SESSION_LOG)]
        # The log gives the pin as the database names it, brackets escaped
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
        close $log
        set known {}
        if {[file exists $no_access]} {
            set file [open $no_access]
            set known [split [string trim [read $file]] \n]
            close $file
        }
        set added 0
        foreach {match pin} $pins {
            if {$pin in $known} continue
            lappend known $pin
            set file [open $no_access a]
            puts $file $pin
            close $file
            incr added
            note "route DRT-1231 at $pin, routed again from the start"
        }
        if {!$added} {
            puts "ECO ERROR: DRT-1231 with no new pin found in $::env(ECO_SESSION_LOG)"
            exit 1
        }
        close [open [file join $work route_again] w]
        exit 1
    }
    set violations [drt::detailed_route_num_drvs]
    note "route detailed_route violations $violations"

    # A round that must end clean and did not writes its result beside the stage's name, as
    # NAME_failed, so that no later stage or sign-off takes it for the stage.
    set allowed [expr {[info exists ::env(ECO_ALLOW_VIOLATIONS)] && $::env(ECO_ALLOW_VIOLATIONS)}]
    set stem [file rootname $::env(ECO_OUTPUT)]
    if {$violations > 0 && !$allowed} {
        set stem ${stem}_failed
        set output_spef $stem.spef
    }

    filler_placement $::env(ECO_FILL_CELLS)
    global_connect
    check_placement
    write_db $stem.odb
    set physical_only {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set signals [lsearch -all -inline -not [lmap mterm [$master getMTerms] {$mterm getSigType}] \
                {[PG][OR]*}]
            if {![llength $signals] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
                lappend physical_only [$master getName]
            }
        }
    }
    write_verilog $stem.v -remove_cells $physical_only
    write_def $stem.def
    extract $output_spef
    # A round that a later round follows may leave violations: the next round reads this report
    # (ECO_INPUT_DRC) and routes those nets afresh.
    if {$violations > 0} {
        if {$allowed} {
            note "route $violations routing violations left for the next round, see $report"
            exit 0
        }
        note "route $violations routing violations left, result written as $stem.odb"
        puts "ECO ERROR: $violations routing violations left, see $report"
        exit 1
    }
    exit 0
}

puts "ECO ERROR: unknown step $step"
exit 1
