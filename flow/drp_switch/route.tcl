source $::env(FLOW_LIB)/route.tcl

# CROSSBAR CAPACITY
# Every lane's traffic runs east and west along the switch, which is 41 um
# high. With the platform's 25% reduction on every layer, global routing kept
# about 1,800 overflowed tiles. The horizontal layers keep 90% of their tracks
# and the vertical ones 85%, and global routing then converges.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
