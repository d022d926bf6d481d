source [file join [file dirname [info script]] scan.tcl]

source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] input_stage.tcl]

set outline [top_outline]
set west_limit [expr { [lindex [dict get $outline places u_slice0] 0] + [dict get $outline slice_width] / 2 }]
top_scan_stitch 5.4 $::env(SCAN_CHAIN_LIMIT) $west_limit

# SUPPLIES OF THE NEW CELLS
# Port and timing buffers of global placement join no supply until now.
global_connect

# CHANNELS OPEN TO REPEATERS
# The channel blockages of the floorplan turn soft once the cells are placed (partitions.tcl).
set softened 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage getInstance] == "NULL" } {
    $blockage setSoft
    incr softened
  }
}
utl::info FLW 946 "$softened channel blockages are soft from here on."
