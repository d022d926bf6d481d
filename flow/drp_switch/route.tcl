source $::env(FLOW_LIB)/route.tcl

# CROSSBAR CAPACITY
# About 1,000 nets cross the register file row, where the 28 um register files
# leave M2 and M4 only in the 13 um above and below them. With the platform's
# 25% reduction on every layer, global routing kept 3,907 overflowed tiles.
# The horizontal layers keep 90% of their tracks and the vertical ones 85%,
# which brings that to about 800, but not to zero.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
