source $::env(FLOW_LIB)/floorplan.tcl

# QUEUE REGISTER FILES IN THE MIDDLE
# Lane order from west to east. The row is centred in both directions, so the
# crossbar reaches the north and the south pins alike, and the rows above and
# below it run the full width of the core and keep their taps.
set regfiles [macros_of_master fakeregfile_64x64]
set file_width [ord::dbu_to_microns [[[lindex $regfiles 0] getMaster] getWidth]]
set file_height [ord::dbu_to_microns [[[lindex $regfiles 0] getMaster] getHeight]]
# Each channel takes the pins of two register files, 416 nets that leave it
# on M3 and M5, which needs about 12 um of vertical tracks.
set channel 12.96

set core [ord::get_db_core]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_north [ord::dbu_to_microns [$core yMax]]

set pairs [expr { [llength $regfiles] / 2 }]
set row_width [expr { [llength $regfiles] * $file_width + $pairs * $channel }]
set x [expr { ($core_west + $core_east - $row_width) / 2 }]
set y [expr { ($core_south + $core_north - $file_height) / 2 }]
set x [expr { round($x / 0.054) * 0.054 }]
set y [expr { round($y / 0.27) * 0.27 }]
place_macro_pairs $regfiles $x $y $channel
macro_keepouts $regfiles $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)
utl::info FLW 921 "[llength $regfiles] register files from x $x um, pin channels $channel um."
