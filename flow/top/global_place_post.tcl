# After global placement: the AXI slave's pull, then scan stitching

source $::env(TOP_FLOW)/axi_pull.tcl
source $::env(TOP_FLOW)/scan_stitch.tcl
