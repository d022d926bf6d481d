# CLOCK WIRES
# The layers were stored in the database at the floorplan, so they are set
# again here. Clock nets that drive buffers route on M5 and M6, which have
# the least resistance below the partition's top layer.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# NO M5 OVER THE MACROS
# M5 is free over the macros apart from their supply straps, and global
# routing used it and M6 to pass the crowded foot of the pin channels. The
# failed detailed routes of the slice ended on such guides over the SRAMs. The
# macro area keeps no M5 capacity for global routing, 1 um in from each edge,
# so the pin nets climb beside the macros. M6 stays open to through traffic.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set region [list [expr { [ord::dbu_to_microns [$box xMin]] + 1.0 }] [ord::dbu_to_microns [$box yMin]] \
    [expr { [ord::dbu_to_microns [$box xMax]] - 1.0 }] [ord::dbu_to_microns [$box yMax]]]
  set_global_routing_region_adjustment $region -layer M5 -adjustment 1.0
}
