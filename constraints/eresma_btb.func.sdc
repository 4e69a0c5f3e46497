# Eresma-BTB top level, functional mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1111 [get_ports clk]

# clk_axi is clk through the clock gate that opens in every other cycle. The generated clock
# sits on the gate's output pin so that the tree and the timer see one divided clock there.
# The master is named because OpenSTA's own search for it from the gate never ends.
set axi_gate [get_full_name [get_cells -filter "ref_name =~ ICG*" *u_axi_clock_gate*]]
create_generated_clock -name clk_axi -master_clock clk -source [get_pins $axi_gate/CLK] \
    -edges {1 2 5} [get_pins $axi_gate/GCLK]

# Sign-off times one corner at a time and keeps clk_axi. The flow's repairs time the three
# corners in one session, where a generated clock's source path from the clk port to its gate
# takes the wrong corner's delays (at FF the gate's output came 179 ps late, at SS 90 ps early).
# Without SIGNOFF_MODE, the registers behind the gate are therefore timed from clk through it, as
# the timer does by itself once clk_axi is gone, and the multicycle paths below give them the
# clk_axi period of two clk periods. Between clk and these registers one clk period is what
# clk_axi's edges leave too. The gate passes every other clk edge: the bench fails when
# clk_axi_phase does not alternate or an AXI output moves on another edge.
# Those multicycle paths name the registers, and the scan flop swap after the floorplan builds
# every flop anew, which empties them. Until the swap (synthesis and the floorplan) the flow
# therefore keeps clk_axi as sign-off does, and the top's floorplan hook reads these constraints
# again after it.
set axi_flow [expr {![info exists ::env(SIGNOFF_MODE)]
    && [llength [get_cells -quiet -filter "ref_name =~ DFFHQN*" *]] == 0}]
if {$axi_flow} {
    set axi_registers [all_registers -clock clk_axi -cells]
    delete_generated_clock [get_clocks clk_axi]
}

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The ring macros have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Scan enable is held low in sign-off, and its setup and hold are timed in shift. The flow leaves
# it free, so that the shift paths through the scan inputs, and scan_en's own, get hold repair
# from these constraints, and checks no setup from it.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_false_path -setup -from [get_ports scan_en]
}

# The scan chains run from the scan_in ports through the banks' scan pins, bank to bank, and out
# of u_bank3 into the top's own flops. A bank's timing view keeps their arcs whatever scan_en
# holds, while in this mode scan_en keeps every scan mux on its functional input, so nothing
# launched on a chain is captured. Setup on these is timed in shift at 100 MHz, and their hold
# stays checked here.
set_false_path -setup -through [get_pins -of_objects [get_cells u_bank*] -filter "name =~ scan_out*"]
set_false_path -setup -to [get_pins -of_objects [get_cells u_bank*] -filter "name =~ scan_in*"]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Line fill
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 555 [get_ports {fill_valid fill_addr[*] fill_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {fill_valid fill_addr[*] fill_data[*]}]
set_output_delay {*}$core -max 555 [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# Demand lookup
set_input_delay {*}$core -max 445 [get_ports {lookup_valid lookup_addr[*]}]
set_input_delay {*}$core -min 0 [get_ports {lookup_valid lookup_addr[*]}]
set lookup_outputs [get_ports {lookup_resp_valid lookup_hit lookup_type[*] lookup_target[*]}]
set_output_delay {*}$core -max 500 $lookup_outputs
set_output_delay {*}$core -min 0 $lookup_outputs

# AXI4-Lite
# In the flow they count from the clk edge before the clk_axi edge, one clk period less.
if {$axi_flow} {
    set axi [at_mean_arrival clk]
    set axi_budget [expr {1100 - 1111}]
} else {
    set axi [at_mean_arrival clk_axi]
    set axi_budget 1100
}
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready
    axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid
    axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$axi -max $axi_budget $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max $axi_budget $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# AXI4-Lite at the banks
# Each bank clocks its AXI registers from a gate of its own whose enable is the top's phase toggle
# after two registers, exactly as the top's clk_axi gate, so a bank captures and launches on
# clk_axi edges only. The bank's view times these pins from every clk edge, which leaves them one
# clk period where the design has a whole clk_axi period. The bench asserts that the four bank
# gates and the top's gate are enabled in the same cycles.
set bank_axi_pins [get_pins -of_objects [get_cells u_bank*] -filter "name =~ axi_*"]
set bank_axi_inputs {}
set bank_axi_outputs {}
foreach pin $bank_axi_pins {
    if {[get_property $pin lib_pin_name] eq "axi_aresetn"} continue
    if {[get_property $pin direction] eq "input"} {
        lappend bank_axi_inputs $pin
    } else {
        lappend bank_axi_outputs $pin
    }
}
if {$axi_flow} {
    set_multicycle_path -setup 2 -from $axi_registers -to $axi_registers
    set_multicycle_path -hold 1 -from $axi_registers -to $axi_registers
    set_multicycle_path -setup 2 -from $axi_registers -to $bank_axi_inputs
    set_multicycle_path -hold 1 -from $axi_registers -to $bank_axi_inputs
    set_multicycle_path -setup 2 -through $bank_axi_outputs -to $axi_registers
    set_multicycle_path -hold 1 -through $bank_axi_outputs -to $axi_registers
} else {
    set_multicycle_path -setup 2 -end -from [get_clocks clk_axi] -to $bank_axi_inputs
    set_multicycle_path -hold 1 -end -from [get_clocks clk_axi] -to $bank_axi_inputs
    set_multicycle_path -setup 2 -start -through $bank_axi_outputs -to [get_clocks clk_axi]
    set_multicycle_path -hold 1 -start -through $bank_axi_outputs -to [get_clocks clk_axi]
}

# Phase, scan and resets
# In sign-off scan_en's delays here time nothing, since it is held low.
set_output_delay {*}$core -max 500 [get_ports {clk_axi_phase scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {clk_axi_phase scan_out[*]}]
set_input_delay {*}$core -max 555 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]

# Both resets are asynchronous and enter two-flop synchronizers on clk, so their first stage
# may go metastable. One clk period bounds the wire from the pin to that stage, and hold has no
# meaning there. Their delay counts from the pin, not from the clock tree's mean arrival.
set_input_delay -clock clk 0 [get_ports {rst_n axi_aresetn}]
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n axi_aresetn}]
set_false_path -hold -from [get_ports {rst_n axi_aresetn}]
