read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set die [$block getDieArea]

# A VDD strap on the fourth reserved track
set x [lindex $tracks 9]
set half [expr { [$m7 getWidth] / 2 }]
set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $wire $m7 [expr { $x - $half }] [$die yMin] [expr { $x + $half }] [$die yMax] STRIPE

# u_slice1 moved 20 um east, which widens its channel to u_slice0
set slice [$block findInst u_slice1]
lassign [$slice getLocation] slice_x slice_y
$slice setPlacementStatus PLACED
$slice setLocation [expr { $slice_x + [ord::microns_to_dbu 20] }] $slice_y
write_db $::env(BAD_ODB)
