source $::env(FLOW_LIB)/floorplan.tcl

# TABLE SRAMS ALONG THE NORTH EDGE
# Bank 0 takes the west half and bank 1 the east half, in instance name order.
set rams [macros_of_master fakeram_256x64]
set ram_width [ord::dbu_to_microns [[[lindex $rams 0] getMaster] getWidth]]
set ram_height [ord::dbu_to_microns [[[lindex $rams 0] getMaster] getHeight]]

set core [ord::get_db_core]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set core_north [ord::dbu_to_microns [$core yMax]]

set pairs [expr { [llength $rams] / 2 }]
set channel [expr { ($core_east - $core_west - [llength $rams] * $ram_width) / $pairs }]
set channel [expr { floor($channel * 1000) / 1000 }]
place_macro_pairs $rams $core_west [expr { $core_north - $ram_height }] $channel
macro_keepouts $rams $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)
utl::info FLW 921 "[llength $rams] SRAMs in $pairs mirrored pairs, pin channels $channel um."
