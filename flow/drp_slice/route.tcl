source $::env(FLOW_LIB)/route.tcl

# NO M6 OVER THE SRAMS
# Nothing needs to cross the SRAM row of the slice, so M6 over it is closed to
# signals as well and the SRAM pin nets stay in their channels.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set region [list [expr { [ord::dbu_to_microns [$box xMin]] + 1.0 }] [ord::dbu_to_microns [$box yMin]] \
    [expr { [ord::dbu_to_microns [$box xMax]] - 1.0 }] [ord::dbu_to_microns [$box yMax]]]
  set_global_routing_region_adjustment $region -layer M6 -adjustment 1.0
}


# M4 TRACKS THROUGH THE SRAM PINS
# The SRAM pins are M4 squares at a pitch of 0.288 um. With the SRAMs flush
# with the north core edge, the platform's M4 tracks pass 12 nm off their
# centres, and detailed routing could not reach some of them (DRT-0255). The
# M4 tracks are moved onto the pin centres. M4 carries no pin of a cell.
set tech [[ord::get_db] getTech]
set m4 [$tech findLayer M4]
set grid [$block findTrackGrid $m4]
lassign [$grid getGridPatternX 0] x_offset x_count x_pitch
lassign [$grid getGridPatternY 0] y_offset y_count y_pitch
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x64" } {
    set pin_box [[$inst findITerm clk] getBBox]
  }
}
set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
set y_offset [expr { $pin_y % $y_pitch }]
odb::dbTrackGrid_destroy $grid
make_tracks M4 -x_offset [ord::dbu_to_microns $x_offset] -x_pitch [ord::dbu_to_microns $x_pitch] \
  -y_offset [ord::dbu_to_microns $y_offset] -y_pitch [ord::dbu_to_microns $y_pitch]
utl::info FLW 940 "M4 tracks at [ord::dbu_to_microns $y_offset] um plus [ord::dbu_to_microns $y_pitch] um."
