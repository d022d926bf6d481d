# VERTICAL CAPACITY AT THE PARTITION EDGES
# The partitions' pins stand 0.384 um apart on M5 along their long edges. At
# the platform's adjustment of 0.25, the gcells that straddle the switch's
# south edge gave the nets of three neighbouring pins two tracks of M5: global
# routing kept 14 overflowed gcells there, and 39 after repair. The top uses
# M3 and M5 to about 18% and 9%, so both keep 90% of their tracks. With that,
# global routing of the balanced tree ends with no overflow.
set_global_routing_layer_adjustment M3 0.1
set_global_routing_layer_adjustment M5 0.1
