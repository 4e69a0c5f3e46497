# Eresma-BTB top level, scan shift mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# Shift clock
# Every clock gate passes clk here, clk_axi's too, so shift has one clock. scan_en is not held by
# case analysis: it is timed against clk like scan_in, into the top's flops and clock gates and
# through the banks' views into theirs.
create_clock -name clk -period 10000 [get_ports clk]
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

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every port against the shift clock
set core [at_mean_arrival clk]
set data_inputs [get_ports -filter "direction == input" {fill_* lookup_* axi_* scan_en scan_in[*]}]
set_input_delay {*}$core -max 5000 $data_inputs
set_input_delay {*}$core -min 0 $data_inputs
set_output_delay {*}$core -max 5000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# Both resets are asynchronous and enter two-flop synchronizers on clk, so their first stage
# may go metastable. One functional clk period bounds the wire from the pin to that stage, and
# hold has no meaning there.
set_input_delay -clock clk 0 [get_ports {rst_n axi_aresetn}]
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n axi_aresetn}]
set_false_path -hold -from [get_ports {rst_n axi_aresetn}]
