# Eresma-BTB bank partition, scan shift mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# Shift clock
# Every clock gate passes clk here, the AXI gate too, so shift has one clock. scan_en is not held
# by case analysis: it is an input like scan_in, timed against clk with the port budget below,
# and the clock gates' test enables are timed from it.
create_clock -name clk -period 10000 [get_ports clk]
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

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# The chains run through the top's registers on both sides of the bank, and the other ports keep
# their functional drivers, so every port gets half of the shift period.
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set functional_outputs [get_ports {fill_credit lookup_hit lookup_type[*] lookup_target[*] axi_awready
    axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_output_delay {*}$core -max 5000 $functional_outputs
set_output_delay {*}$core -min 0 $functional_outputs

# The chain ends come from lockup latches that open at the falling edge, half a period late, so
# the outside keeps 4 ns of the second half.
set_output_delay {*}$core -max 4000 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]
