# AXI slave beside its ports

# The placer draws the AXI slave's bank-side registers out to the banks' pins, so the clk_axi gate
# fed registers both in the west column and along the spine, and its tree ran 400 ps from end to
# end. The slave's named cells and its clock gate are pulled into the foot of the west column by
# the AXI ports, and detailed placement finds them sites. Their wires to the banks run at half
# rate. A placement region held them there too, but the global placer diverged on it (GPL-0304).
set block [ord::get_db_block]
set banks [lsearch -all -inline -regexp [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "eresma_bank" ? [$inst getBBox] : ""}
}] {.}]
set east [expr {[tcl::mathfunc::min {*}[lmap box $banks {$box xMin}]] - [ord::microns_to_dbu 3.0]}]
set north [expr {[[$block getCoreArea] yMin] + [tcl::mathfunc::min {*}[lmap box $banks {$box getDY}]] / 2}]
set pulled 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_axi_slave.* $name] && ![string match u_clocking.u_axi_clock_gate.* $name]} continue
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    if {$x + $width <= $east && $y <= $north} continue
    $inst setLocation [expr {min($x, $east - $width)}] [expr {min($y, $north)}]
    incr pulled
}
utl::info FLW 904 "$pulled AXI slave cells pulled into the west column"
