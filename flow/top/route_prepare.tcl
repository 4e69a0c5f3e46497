# Layer reserve at global routing

# The spine under the notch carries every bus to P1 and P2 and the wires of the lookup pins. At
# the notch's inner corner it overflowed by up to five tracks a gcell with the platform's 25% of
# each layer held back, so the top holds back 10%.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10

# Legalization after the repairs at global routing

# The repair after global routing puts its wire buffers where the net runs. On the base top of
# e84d883, one of them (wire8739, BUFx4f, at 186.3 109.6 um, in the placement blockage of the
# channel under bank 3) found no free site within the default reach of 500 sites and 100 rows,
# 27 um each way, and the stage stopped (DPL-0036); its nearest free site was 28.2 um away. Where
# legalization fails, it runs again with four times that reach (the option is in um); where it
# succeeds at once, as on the final top of e84d883, nothing changes.
rename detailed_placement top_detailed_placement_default
proc detailed_placement {args} {
    if {[catch {top_detailed_placement_default {*}$args} message]} {
        puts "route_prepare: detailed placement failed ($message); again with -max_displacement {108 108}"
        top_detailed_placement_default -max_displacement {108 108} {*}$args
    }
}
