# CLOCK WIRES
# The layers were stored in the database at the floorplan, so they are set
# again here. Clock nets that drive buffers route on M5 and M6, which have
# the least resistance below the partition's top layer.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# M4 TRACKS THROUGH MACRO PINS
# Macro pins are M4 squares on the left or right edge. Where the platform's M4
# tracks pass off their centres, detailed routing cannot reach some of them
# (DRT-0255), so the M4 tracks are moved onto the centre of one pin of the
# master, which puts every pin of that master on a track. M4 carries no pin of
# a standard cell.
proc route_tracks_on_macro_pins { master_name pin_name } {
  set block [ord::get_db_block]
  set m4 [[ord::get_db_tech] findLayer M4]
  set grid [$block findTrackGrid $m4]
  lassign [$grid getGridPatternX 0] x_offset x_count x_pitch
  lassign [$grid getGridPatternY 0] y_offset y_count y_pitch
  set pin_box ""
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      set pin_box [[$inst findITerm $pin_name] getBBox]
    }
  }
  if { $pin_box == "" } {
    utl::error FLW 945 "No $master_name in the design."
  }
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set y_offset [expr { $pin_y % $y_pitch }]
  odb::dbTrackGrid_destroy $grid
  make_tracks M4 -x_offset [ord::dbu_to_microns $x_offset] -x_pitch [ord::dbu_to_microns $x_pitch] \
    -y_offset [ord::dbu_to_microns $y_offset] -y_pitch [ord::dbu_to_microns $y_pitch]
  utl::info FLW 940 "M4 tracks at [ord::dbu_to_microns $y_offset] um plus [ord::dbu_to_microns $y_pitch] um."
}
