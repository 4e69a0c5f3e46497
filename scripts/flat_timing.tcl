# Flat timing of eresma_btb across the hierarchy, one corner a session (sta)
#
# FLAT_VIEWS=0 reads both levels' final netlists with their own parasitics, so the banks'
# trees and paths are timed in place. FLAT_VIEWS=1 reads the top alone on the bank's
# timing view of the same corner, which is what the top's own sign-off sees.

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FLAT ERROR: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc need_file {name} {
    set path [need $name]
    if {![file exists $path]} {
        puts "FLAT ERROR: $name names $path, which does not exist"
        exit 1
    }
    return $path
}

set corner [need FLAT_CORNER]
set views [need FLAT_VIEWS]
set banks {u_bank0 u_bank1 u_bank2 u_bank3}

# Libraries of the corner
foreach lib [need FLAT_LIBS] {
    if {![file exists $lib]} {
        puts "FLAT ERROR: library $lib does not exist"
        exit 1
    }
    read_liberty $lib
}

# Netlists and parasitics
if {$views} {
    read_liberty [need_file FLAT_BANK_VIEW]
} else {
    read_verilog [need_file FLAT_BANK_NETLIST]
}
read_verilog [need_file FLAT_TOP_NETLIST]
link_design eresma_btb

foreach bank $banks {
    if {[get_cells -quiet $bank] eq ""} {
        puts "FLAT ERROR: no bank instance $bank in the top's netlist"
        exit 1
    }
}

read_spef [need_file FLAT_TOP_SPEF]
if {!$views} {
    foreach bank $banks {
        read_spef -path $bank [need_file FLAT_BANK_SPEF]
    }
}

# Constraints of the top, with the tree built
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source [need_file FLAT_SDC]

# Each bank gates its own clk_axi, in phase with the top's. Flat, those gates sit inside the
# top's clk tree, so the divided clock is created on each of them as the bank's own SDC does.
if {!$views} {
    foreach bank $banks {
        set gate [get_cells -quiet -filter "ref_name =~ ICG*" $bank/*u_axi_clock_gate*]
        if {[llength $gate] != 1} {
            puts "FLAT ERROR: $bank has [llength $gate] AXI clock gates, expected one"
            exit 1
        }
        set gate [get_full_name $gate]
        create_generated_clock -name clk_axi_$bank -master_clock clk -source [get_pins $gate/CLK] \
            -edges {1 2 5} [get_pins $gate/GCLK]
        set_propagated_clock [get_clocks clk_axi_$bank]
    }
    set_clock_uncertainty -setup 33 [get_clocks clk_axi_u_bank*]
    set_clock_uncertainty -hold 8 [get_clocks clk_axi_u_bank*]

    # The SDC's false path to the banks' scan_in pins names them as endpoints, which they are on
    # the views and not here, so OpenSTA drops it (STA-1551). The same exception is set through
    # them. Without it, the scan_in ports' paths into u_bank0 read -296.6 ps at SS in func mode,
    # through the bank's hold buffers on its scan input (flat-base-2). Those paths are timed in
    # shift at 100 MHz. The AXI multicycles to the bank pins are dropped alike, and need no
    # stand-in: flat, each bank's own clk_axi is a clock of its own (above).
    set_false_path -setup -through [get_pins -of_objects [get_cells $banks] -filter "name =~ scan_in*"]
}

# Results
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
puts [format "FLAT RESULT corner=%s views=%d setup_wns_ps=%.1f setup_tns_ps=%.1f hold_wns_ps=%.1f hold_tns_ps=%.1f" \
    $corner $views [expr {$setup * 1e12}] [expr {$setup_tns * 1e12}] [expr {$hold * 1e12}] [expr {$hold_tns * 1e12}]]

# Inside each bank, for the comparison with the bank's own sign-off
if {!$views} {
    set data_pins [all_registers -data_pins]
    foreach bank $banks {
        set endpoints {}
        foreach pin $data_pins {
            if {[string match "$bank/*" [get_full_name $pin]]} {
                lappend endpoints $pin
            }
        }
        foreach side {max min} label {setup hold} {
            foreach path [find_timing_paths -path_delay $side -to $endpoints -group_path_count 1] {
                puts [format "FLAT BANK %s %s slack_ps=%.1f endpoint=%s" $bank $label \
                    [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
            }
        }
    }
}
