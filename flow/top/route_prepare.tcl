# Layer reserve at global routing

# The spine under the notch carries every bus to P1 and P2 and the wires of the lookup pins. At
# the notch's inner corner it overflowed by up to five tracks a gcell with the platform's 25% of
# each layer held back, so the top holds back 10%.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
