# Base top, fourth ECO round: the last slew pin
#
# wire6303/A read 322.1 ps at SS against 320 after the third round (top-base-eco-5). It ends a
# 160 um wire from wire6304, a BUFx16f, so no larger driver helps, and a repeater in the channel
# under the notch is what the second round could not route. wire6303 drives only 21 um to
# u_axi_slave.bank_rready[1], so it becomes a BUFx6f, whose input takes 1.1 fF where the BUFx16f's
# took 2.2 fF.
set inst [$block findInst wire6303]
if {$inst eq "NULL" || [[$inst getMaster] getName] ne "BUFx16f_ASAP7_75t_R"} {
    utl::error FLW 960 "wire6303 is not the BUFx16f_ASAP7_75t_R that this edit is for"
}
$inst swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
utl::info FLW 961 "wire6303 is now a BUFx6f_ASAP7_75t_R"
