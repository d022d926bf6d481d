source $::env(FLOW_LIB)/floorplan.tcl

# QUEUE REGISTER FILES ACROSS THE MIDDLE
# The register files lie on their side in one row across the middle of the
# core, in lane order from west to east. Upright they stood 28 um of the
# 41 um core height and left the crossbar 13 um of M2 and M4, and global
# routing did not converge. On their side they take 8.36 um. R90 turns the
# pins to the south edge and R270 to the north edge, alternately, so each
# half of the core serves four lanes.
set regfiles [macros_of_master fakeregfile_64x64]
set file_length [ord::dbu_to_microns [[[lindex $regfiles 0] getMaster] getHeight]]
set file_depth [ord::dbu_to_microns [[[lindex $regfiles 0] getMaster] getWidth]]
set gap [expr { 2 * $::env(MACRO_ROWS_HALO_X) }]

set core [ord::get_db_core]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_north [ord::dbu_to_microns [$core yMax]]

set row_length [expr { [llength $regfiles] * $file_length + ([llength $regfiles] - 1) * $gap }]
set x [expr { ($core_west + $core_east - $row_length) / 2 }]
set y [expr { ($core_south + $core_north - $file_depth) / 2 }]
set x [expr { round($x / 0.054) * 0.054 }]
set y [expr { round($y / 0.27) * 0.27 }]
# The pins face the rows across an edge, so they are reached on M5 from above.
# Each macro is moved east onto the first place where its pin centres lie on
# M5 tracks. The pin pitch (0.096 um) is two M5 tracks.
set m5_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] track_offset track_count track_pitch
set index 0
foreach regfile $regfiles {
  set orientation [expr { $index % 2 == 0 ? "R90" : "R270" }]
  # place_macro checks the upright outline against the core, so the turned
  # macro is placed through the database.
  $regfile setOrient $orientation
  $regfile setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  set pin [[$regfile findITerm rclk] getBBox]
  set centre [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set shift [expr { ($track_offset - $centre) % $track_pitch }]
  set x [expr { $x + [ord::dbu_to_microns $shift] }]
  $regfile setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $regfile setPlacementStatus FIRM
  set x [expr { $x + $file_length + $gap }]
  incr index
}
macro_keepouts $regfiles $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)
utl::info FLW 921 "[llength $regfiles] register files on their side from y $y um, $gap um apart."
