# Eresma-BTB bank partition, functional mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1111 [get_ports clk]

# The bank gates its own clk_axi from clk, in phase with the top's. The generated clock
# sits on the gate's output pin so that its latency follows the clock path alone.
set axi_gate [get_cells -filter "ref_name =~ ICG*" *u_axi_clock_gate*]
create_generated_clock -name clk_axi -source [get_ports clk] \
    -edges {1 2 5} [get_pins -of_objects $axi_gate -filter "name == GCLK"]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The tag and target macros have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# Scan enable is held low in this mode and timed in shift. The scan inputs keep a timing check of
# their own, so the chain links still get hold repair here.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# The block's timing views leave every input undriven, since write_timing_model counts a port's
# driver into each arc that starts there.
if {![info exists ::timing_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets
# Every input is launched by a top register (about 60 ps of clock to output at SS) and crosses
# up to 370 um of repeated wire along the spine (about 300 ps), so the top takes 555 ps and the
# bank keeps 523 ps to its edge registers. The lookup inputs leave the top's port register at the
# notch through the bank select and fan out to all four banks with no register, so the top takes
# 700 ps of those and the bank keeps 378 ps for the tag fold ahead of its input register.
# Outputs go to top registers over the same distances, so the top needs 555 ps after the pin.
set core [at_mean_arrival clk]

# Dispatch and credits
set dispatch_inputs [get_ports {fill_valid fill_set[*] fill_tag[*] fill_target[*] fill_type[*]}]
set_input_delay {*}$core -max 555 $dispatch_inputs
set_input_delay {*}$core -min 0 $dispatch_inputs
set_output_delay {*}$core -max 555 [get_ports fill_credit]
set_output_delay {*}$core -min 0 [get_ports fill_credit]

# Demand lookup
set_input_delay {*}$core -max 700 [get_ports {lookup_valid lookup_addr[*]}]
set_input_delay {*}$core -min 0 [get_ports {lookup_valid lookup_addr[*]}]
set lookup_outputs [get_ports {lookup_hit lookup_type[*] lookup_target[*]}]
set_output_delay {*}$core -max 555 $lookup_outputs
set_output_delay {*}$core -min 0 $lookup_outputs

# AXI4-Lite
set axi [at_mean_arrival clk_axi]
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready
    axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$axi -max 1100 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 1100 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Resets, phase and scan
set control_inputs [get_ports {rst_n axi_aresetn clk_axi_phase scan_en scan_in[*]}]
set_input_delay {*}$core -max 555 $control_inputs
set_input_delay {*}$core -min 0 $control_inputs

# Each chain leaves the bank through a lockup latch that opens at the falling edge of clk, so the
# chain end is about 150 ps after the middle of the cycle and the outside keeps 300 ps. The top's
# next chain flop sits in a neighbouring bank or beside the pins.
set_output_delay {*}$core -max 300 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]
