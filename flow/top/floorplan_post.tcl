# After the floorplan: scan flops, then the constraints again

# The swap builds every flop anew under its own name, and a constraint that names a flop loses
# it. The functional constraints name the registers behind the clk_axi gate in the flow's
# multicycle paths once the flops are scan flops, so they are read again after the swap.
source $::env(PROJECT_ROOT)/flow/common/scan_swap.tcl
read_sdc $::env(TOP_SDC_FILE)
if {[llength [get_clocks -quiet clk_axi]] > 0} {
    utl::error FLW 948 "clk_axi is still defined after the scan flop swap"
}
