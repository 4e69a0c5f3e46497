# ECO round by threshold-voltage swaps on a routed block, set up by SWAP_* variables
#
# ASAP7's LVT, RVT and SLVT cells of one function and size have the same outline and the same pin
# shapes (their LEFs differ only in the implant layers), so a cell's flavour can change on the
# routed database without moving a cell or a wire. The extracted parasitics stay exact, and no
# net is routed again. The round's rounds that route have lost setup on nets that their routing
# laid again longer (bank-final-cause-1, top-final-eco-8); this one routes nothing.
#
# Each pass, in one mode (OpenROAD holds one SDC at a time):
#   - the driver of each data pin whose slew is within SWAP_SLEW_MARGIN percent of its limit at
#     any corner takes a faster flavour, and so does the driver of each clock pin over
#     SWAP_CLOCK_SLEW less the same margin at SWAP_CLOCK_CORNER where SWAP_CLOCK_SWAPS is 1;
#   - each endpoint whose setup slack is under SWAP_SETUP_MARGIN takes faster flavours along its
#     worst path, nearest the endpoint first, clock cells left alone;
#   - each endpoint whose hold slack is under SWAP_HOLD_MARGIN takes slower flavours along its
#     worst path, nearest the endpoint first: cells that drive that path alone, then shared ones,
#     then the launching register.
# A swap stays only where the cell's own pins keep their setup slack at SWAP_SETUP_MARGIN (or at
# what they had, if less) and their hold slack at SWAP_HOLD_MARGIN (or at what they had): every
# path through the cell is judged, not only the one that asked for it.
# The chain: a pass per mode, then the first mode again, the output written, and each mode
# checked on the output's own extraction.

set script [file normalize [info script]]
set work $::env(SWAP_WORK)
set summary [file join $work summary.txt]
file mkdir $work

proc note {text} {
    puts "SWAP: $text"
    set file [open $::summary a]
    puts $file $text
    close $file
}

if {![info exists ::env(SWAP_STEP)]} {
    file delete $summary
    set modes $::env(SWAP_MODES)
    set swapped [file join $work swapped.odb]
    set steps [list [list extract [lindex $modes 0] $::env(SWAP_INPUT) input]]
    foreach mode $modes {
        lappend steps [list check $mode $::env(SWAP_INPUT) before]
    }
    set database $::env(SWAP_INPUT)
    set passes [concat $modes [lindex $modes 0]]
    foreach mode $passes pass [lsearch -all $passes *] {
        # each other mode's slacks on the database that this pass starts from
        foreach other $modes {
            if {$other ne $mode} {
                lappend steps [list table $other $database pass$pass]
            }
        }
        lappend steps [list swap $mode $database pass$pass]
        set database $swapped
    }
    lappend steps [list write [lindex $modes 0] $swapped output]
    foreach mode $modes {
        lappend steps [list check $mode $::env(SWAP_OUTPUT) after]
    }
    foreach step $steps {
        lassign $step kind mode database tag
        puts "SWAP: session $kind $mode $tag"
        set start [clock seconds]
        set ::env(SWAP_STEP) $kind
        set ::env(SWAP_MODE) $mode
        set ::env(SWAP_DATABASE) $database
        set ::env(SWAP_TAG) $tag
        set log [file join $work $kind-$mode-$tag.log]
        if {[catch {exec openroad -exit -no_splash -threads $::env(SWAP_THREADS) $script \
                |& tee $log >@ stdout} message]} {
            puts "SWAP ERROR: session $kind $mode $tag failed: $message"
            exit 1
        }
        puts "SWAP: session $kind $mode $tag took [expr {([clock seconds] - $start) / 60}] min"
    }
    puts "SWAP: summary"
    set file [open $summary]
    puts -nonewline [read $file]
    close $file
    exit 0
}

set step $::env(SWAP_STEP)
set mode $::env(SWAP_MODE)
set tag $::env(SWAP_TAG)
set input_spef [file join $work input.spef]
set output_spef [file rootname $::env(SWAP_OUTPUT)].spef

define_corners {*}$::env(SWAP_CORNERS)
foreach corner $::env(SWAP_CORNERS) {
    foreach library $::env(SWAP_LIBS_$corner) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(SWAP_DATABASE)
set block [ord::get_db_block]

# Extraction as the ECO rounds make it: the LEF gives the cuts no resistance, so the via figures
# come from the platform's RC script, in kilohms.
proc extract {spef} {
    set file [open $::env(SWAP_SET_RC)]
    foreach line [split [read $file] \n] {
        if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
        }
    }
    close $file
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(SWAP_RCX_RULES)
    write_spef $spef
}

if {$step eq "extract"} {
    extract $input_spef
    exit 0
}

proc read_mode {mode spef} {
    foreach corner $::env(SWAP_CORNERS) {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_sdc $::env(SWAP_SDC_$mode)
    # A freed port is still static in its mode, so it launches no path.
    if {[info exists ::env(SWAP_FREE_PORTS_$mode)]} {
        set ports [get_ports $::env(SWAP_FREE_PORTS_$mode)]
        unset_case_analysis $ports
        set_false_path -from $ports
    }
    set_propagated_clock [all_clocks]
}

set slew_margin [expr {1.0 - $::env(SWAP_SLEW_MARGIN) / 100.0}]
set clock_limit [expr {$::env(SWAP_CLOCK_SLEW) * $slew_margin}]
set setup_margin $::env(SWAP_SETUP_MARGIN)
set hold_margin $::env(SWAP_HOLD_MARGIN)

# Clock pins: the registers', and the clock pins of macros and hardened blocks
proc clock_pins {} {
    set pins [all_registers -clock_pins]
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
                lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}

proc pin_slew {pin corner} {
    sta::redirect_string_begin
    report_slews -corner $corner -digits 3 $pin
    set line [sta::redirect_string_end]
    # "PIN ^ min:max v min:max", in the library's time unit: ps in ASAP7
    if {![regexp {\^ [-0-9.e]+:([-0-9.e]+) v [-0-9.e]+:([-0-9.e]+)} $line -> rise fall]} {
        utl::error FLW 972 "no slew read for [get_full_name $pin] from: $line"
    }
    expr {max($rise, $fall)}
}

proc report_figures {label} {
    foreach corner $::env(SWAP_CORNERS) {
        set setup [sta::worst_slack -corner $corner -max]
        set hold [sta::worst_slack -corner $corner -min]
        set file [file join $::work violations.rpt]
        report_check_types -max_slew -violators -corner $corner > $file
        set channel [open $file]
        set count [llength [lsearch -all [split [read $channel] \n] *VIOLATED*]]
        close $channel
        note [format "%-7s %-6s %-3s setup %8.1f hold %7.1f  slew violations %3d" \
            $label $::mode $corner $setup $hold $count]
    }
    set worst 0
    set worst_pin ""
    foreach pin [clock_pins] {
        set slew [pin_slew $pin $::env(SWAP_CLOCK_CORNER)]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    note [format "%-7s %-6s clock pin slew at %s %5.1f at %s" $label $::mode $::env(SWAP_CLOCK_CORNER) \
        $worst $worst_pin]
}

if {$step eq "check"} {
    if {$tag eq "before"} {
        read_mode $mode $input_spef
    } else {
        read_mode $mode $output_spef
    }
    report_figures $tag
    set count 0
    foreach inst [$block getInsts] {
        if {[regexp {_ASAP7_75t_SL$} [[$inst getMaster] getName]]} {
            incr count
        }
    }
    note [format "%-7s %-6s SLVT cells %d" $tag $mode $count]
    report_checks -path_delay max -fields {fanout cap slew} -digits 1
    report_checks -path_delay min -fields {fanout cap slew} -digits 1
    exit 0
}

proc flavour {master_name} {
    if {[regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master_name -> base flavour]} {
        return [list $base $flavour]
    }
    return {}
}

proc cell_slacks {inst} {
    set setup 1e9
    set hold 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} continue
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "" || $pin eq "NULL"} continue
        set s [get_property $pin slack_max]
        set h [get_property $pin slack_min]
        if {[string is double -strict $s]} {
            set setup [expr {min($setup, $s)}]
        }
        if {[string is double -strict $h]} {
            set hold [expr {min($hold, $h)}]
        }
    }
    return [list $setup $hold]
}

# Each cell's worst setup and hold slack in one mode, for the passes of the other modes: a swap
# that one mode judges also moves the other's paths through the cell, and OpenROAD holds one SDC
# at a time.
if {$step eq "table"} {
    read_mode $mode $input_spef
    set file [open [file join $work slacks-$mode.txt] w]
    foreach inst [$block getInsts] {
        if {![llength [flavour [[$inst getMaster] getName]]]} continue
        lassign [cell_slacks $inst] setup hold
        puts $file [list [$inst getName] $setup $hold]
    }
    close $file
    exit 0
}

if {$step eq "write"} {
    write_db $::env(SWAP_OUTPUT)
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
    write_verilog [file rootname $::env(SWAP_OUTPUT)].v -remove_cells $physical_only
    write_def [file rootname $::env(SWAP_OUTPUT)].def
    extract $output_spef
    exit 0
}

if {$step ne "swap"} {
    puts "SWAP ERROR: unknown step $step"
    exit 1
}

# Swap pass of one mode
read_mode $mode $input_spef
report_figures "$tag-in"

# Flavours, fastest first
set flavours {SL L R}

proc barred {name} {
    foreach pattern $::env(SWAP_DONT_USE) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# The twins of a cell in the given direction (faster or slower), nearest first
proc twins {inst direction} {
    set parts [flavour [[$inst getMaster] getName]]
    if {![llength $parts]} {
        return {}
    }
    lassign $parts base now
    set index [lsearch $::flavours $now]
    if {$direction eq "faster"} {
        set order [lreverse [lrange $::flavours 0 [expr {$index - 1}]]]
    } else {
        set order [lrange $::flavours [expr {$index + 1}] end]
    }
    set result {}
    foreach flavour $order {
        set name ${base}_ASAP7_75t_$flavour
        set master [[ord::get_db] findMaster $name]
        if {$master ne "NULL" && ![barred $name]} {
            lappend result $master
        }
    }
    return $result
}

# Worst setup and hold slack over a cell's signal pins, all corners

# A cell on the clock network is left alone by the timing swaps: a clock cell's speed moves the
# arrival at every register behind it.
proc on_clock_network {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
                && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set swaps [dict create]
# Try a cell's twins in order; keep the first that the check accepts, else put the cell back.
# The check is a command called with the slacks before and after, taken over the judged cells'
# pins: the cell itself, or for a clock leaf's driver the registers behind it.
proc try_swap {inst direction reason check {judged {}}} {
    if {![llength $judged]} {
        set judged [list $inst]
    }
    set original [$inst getMaster]
    lassign [judged_slacks $judged] setup0 hold0
    foreach master [twins $inst $direction] {
        $inst swapMaster $master
        lassign [judged_slacks $judged] setup1 hold1
        if {[$check $setup0 $hold0 $setup1 $hold1]
                && [keeps_other_modes $inst $setup0 $hold0 $setup1 $hold1]} {
            update_other_modes $inst $setup0 $hold0 $setup1 $hold1
            dict set ::swaps [$inst getName] [list [$original getName] [$master getName] $reason]
            note [format "%-7s %-6s %-5s %s %s -> %s  setup %.1f -> %.1f  hold %.1f -> %.1f" $::tag $::mode \
                $reason [$inst getName] [$original getName] [$master getName] $setup0 $setup1 $hold0 $hold1]
            return 1
        }
        $inst swapMaster $original
    }
    return 0
}

proc judged_slacks {insts} {
    set setup 1e9
    set hold 1e9
    foreach inst $insts {
        lassign [cell_slacks $inst] s h
        set setup [expr {min($setup, $s)}]
        set hold [expr {min($hold, $h)}]
    }
    list $setup $hold
}

# Keeps setup at the margin (or at what it was) and hold at the margin (or at what it was)
proc keeps_both {setup0 hold0 setup1 hold1} {
    expr {$setup1 >= min($setup0, $::setup_margin) - 0.05 && $hold1 >= min($hold0, $::hold_margin) - 0.05}
}

# The other modes' slacks of each cell, as their table sessions read them. A swap moves a path
# through the cell by about the same delay in every mode, so the change that this mode sees is
# taken off the other modes' slacks, which must then keep the same margins; the tables follow
# each kept swap.
set other_slacks [dict create]
foreach other $::env(SWAP_MODES) {
    if {$other eq $mode} continue
    set file [open [file join $work slacks-$other.txt]]
    while {[gets $file line] >= 0} {
        lassign $line name setup hold
        dict set other_slacks $other $name [list $setup $hold]
    }
    close $file
}

proc keeps_other_modes {inst setup0 hold0 setup1 hold1} {
    set setup_loss [expr {max(0.0, $setup0 - $setup1)}]
    set hold_loss [expr {max(0.0, $hold0 - $hold1)}]
    foreach other [dict keys $::other_slacks] {
        if {![dict exists $::other_slacks $other [$inst getName]]} continue
        lassign [dict get $::other_slacks $other [$inst getName]] setup hold
        if {$setup - $setup_loss < min($setup, $::setup_margin) - 0.05
                || $hold - $hold_loss < min($hold, $::hold_margin) - 0.05} {
            return 0
        }
    }
    return 1
}

proc update_other_modes {inst setup0 hold0 setup1 hold1} {
    foreach other [dict keys $::other_slacks] {
        if {![dict exists $::other_slacks $other [$inst getName]]} continue
        lassign [dict get $::other_slacks $other [$inst getName]] setup hold
        dict set ::other_slacks $other [$inst getName] \
            [list [expr {$setup - ($setup0 - $setup1)}] [expr {$hold - ($hold0 - $hold1)}]]
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Pins over a limit, as report_check_types lists them
proc slew_violators {corner} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner $corner -digits 1
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[string match *VIOLATED* $line]} {
            lappend pins [lindex $line 0]
        }
    }
    return $pins
}

proc find_pin_by_name {name} {
    set pin [sta::find_pin [string map {[ \\[ ] \\]} $name]]
    if {$pin eq "" || $pin eq "NULL"} {
        set pin [sta::find_pin $name]
    }
    return $pin
}

# Slew: data pins within the margin of the data limit (SWAP_DATA_SLEW, the cells' own), at any
# corner. The design's limit is set lower by the margin while the pins are read, and put back.
set_max_transition [expr {$::env(SWAP_DATA_SLEW) * $slew_margin}] [current_design]
set slew_drivers {}
foreach corner $::env(SWAP_CORNERS) {
    foreach name [slew_violators $corner] {
        set pin [find_pin_by_name $name]
        if {$pin eq "" || $pin eq "NULL"} {
            utl::error FLW 971 "slew pin $name not found"
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set driver [driver_of [$iterm getNet]]
        # clock drivers are judged against the clock limit below
        if {$driver ne "NULL" && $driver ni $slew_drivers && ![on_clock_network $driver]} {
            lappend slew_drivers $driver
        }
    }
}
set_max_transition $::env(SWAP_DATA_SLEW) [current_design]
note [format "%-7s %-6s data slew: %d drivers within %s%% of %s ps" $tag $mode [llength $slew_drivers] \
    $::env(SWAP_SLEW_MARGIN) $::env(SWAP_DATA_SLEW)]
foreach driver $slew_drivers {
    if {![try_swap $driver faster slew keeps_both]} {
        note [format "%-7s %-6s slew  %s (%s) has no faster flavour that keeps its slacks" $tag $mode \
            [$driver getName] [[$driver getMaster] getName]]
    }
}

# Clock pins over the clock limit less the margin, at the clock corner: the leaf's driver
set clock_drivers {}
foreach pin [clock_pins] {
    if {[pin_slew $pin $::env(SWAP_CLOCK_CORNER)] <= $clock_limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [driver_of [$iterm getNet]]
    if {$driver ne "NULL" && $driver ni $clock_drivers} {
        lappend clock_drivers $driver
    }
}
note [format "%-7s %-6s clock slew: %d leaf drivers over %.1f ps" $tag $mode [llength $clock_drivers] $clock_limit]
# A faster leaf driver moves the arrival at its registers, and at a level's boundary registers that
# moves its timing views and its port skew. So clock drivers are swapped only where
# SWAP_CLOCK_SWAPS is 1; otherwise they are only counted.
if {!$::env(SWAP_CLOCK_SWAPS)} {
    set clock_drivers {}
}
foreach driver $clock_drivers {
    set sinks {}
    foreach iterm [$driver getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach sink [[$iterm getNet] getITerms] {
            if {[$sink getInst] ne $driver} {
                lappend sinks [$sink getInst]
            }
        }
    }
    if {![try_swap $driver faster clock keeps_both $sinks]} {
        note [format "%-7s %-6s clock %s (%s) has no faster flavour that keeps its slacks" $tag $mode \
            [$driver getName] [[$driver getMaster] getName]]
    }
}

# Cells along a path, nearest the endpoint first: each driving pin's cell up to and including the
# launching register, clock cells left out
proc path_cells {path_end} {
    set cells {}
    foreach pin [[$path_end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        # the launching register's clock pin: the path goes on into the clock tree
        if {[get_property $pin is_register_clock]} break
        if {[get_property $pin direction] ne "output"} continue
        set inst [$iterm getInst]
        if {[on_clock_network $inst]} break
        lappend cells $inst
    }
    return $cells
}

proc fanout {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            incr count [expr {[llength [[$iterm getNet] getITerms]] - 1}]
        }
    }
    return $count
}

# The worst path to one endpoint, found again after each swap: a swap rebuilds the timing, and a
# path found before it is no longer valid.
proc worst_path {pin delay} {
    lindex [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1] 0
}

# Endpoint pins whose worst slack is under a margin
proc ends_under {delay margin} {
    lmap path_end [find_timing_paths -path_delay $delay -group_path_count 5000 -endpoint_path_count 1 \
        -slack_max $margin] {$path_end pin}
}

# Setup: faster flavours along each endpoint's worst path under the margin
set ends [ends_under max $setup_margin]
note [format "%-7s %-6s setup: %d endpoints under %s ps" $tag $mode [llength $ends] $setup_margin]
foreach end_pin $ends {
    foreach inst [path_cells [worst_path $end_pin max]] {
        if {[get_property $end_pin slack_max] >= $setup_margin} break
        try_swap $inst faster setup keeps_both
    }
}

# Hold: slower flavours along each endpoint's worst path under the margin
set ends [ends_under min $hold_margin]
note [format "%-7s %-6s hold: %d endpoints under %s ps" $tag $mode [llength $ends] $hold_margin]
foreach end_pin $ends {
    if {[get_property $end_pin slack_min] >= $hold_margin} continue
    set cells [path_cells [worst_path $end_pin min]]
    # cells that drive this path alone, then shared ones, then the launching register
    set alone {}
    set shared {}
    foreach inst [lrange $cells 0 end-1] {
        if {[fanout $inst] <= 1} {
            lappend alone $inst
        } else {
            lappend shared $inst
        }
    }
    foreach inst [concat $alone $shared [lrange $cells end end]] {
        if {[get_property $end_pin slack_min] >= $hold_margin} break
        try_swap $inst slower hold keeps_both
    }
    if {[get_property $end_pin slack_min] < $hold_margin} {
        note [format "%-7s %-6s hold  %s left at %.1f ps" $tag $mode [get_full_name $end_pin] \
            [get_property $end_pin slack_min]]
    }
}

note [format "%-7s %-6s swapped %d cells in this pass" $tag $mode [dict size $swaps]]
report_figures $tag
write_db [file join $work swapped.odb]
exit 0
