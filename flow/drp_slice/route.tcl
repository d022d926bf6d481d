source $::env(FLOW_LIB)/route.tcl

# NO M5 OR M6 OVER THE SRAMS
# Nothing needs to cross the SRAM row of the slice. Global routing used M5
# and M6 over the SRAMs to pass the crowded foot of the pin channels, and the
# failed detailed routes of the slice ended on such guides. The macro area
# keeps no M5 or M6 capacity for global routing, 1 um in from each edge, so
# the pin nets climb beside the macros and stay in their channels.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set region [list [expr { [ord::dbu_to_microns [$box xMin]] + 1.0 }] [ord::dbu_to_microns [$box yMin]] \
    [expr { [ord::dbu_to_microns [$box xMax]] - 1.0 }] [ord::dbu_to_microns [$box yMax]]]
  set_global_routing_region_adjustment $region -layer M5 -adjustment 1.0
  set_global_routing_region_adjustment $region -layer M6 -adjustment 1.0
}

# SRAM PINS
# The SRAMs are flush with the north core edge, which puts their pins 12 nm
# off the platform's M4 tracks.
route_tracks_on_macro_pins fakeram_256x64 clk
