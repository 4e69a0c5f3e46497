# Layer reserve at global routing

# The spine under the notch carries every bus to P1 and P2 and the wires of the lookup pins. At
# the notch's inner corner it overflowed by up to five tracks a gcell with the platform's 25% of
# each layer held back, so the top holds back 10%.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10

# Clock wires
# The tree is built and balanced for M5's resistance. Left to the router, its nets ran on M2 and
# M3 at twice that, and since wires do not scale with the corner, a branch that was balanced at
# SS came up to 130 ps late at FF.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7
