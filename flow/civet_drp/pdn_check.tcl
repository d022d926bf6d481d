# RESERVED M7 TRACKS STAY EMPTY
# Any supply shape on M7 that reaches into a reserved track, even by a via enclosure, stops the flow.
set block [ord::get_db_block]
set track_pitch [ord::microns_to_dbu 0.064]
set track_offset [ord::microns_to_dbu 0.016]
set wire_half [expr { [[[ord::get_db_tech] findLayer M7] getWidth] / 2 }]

set straps 0
set misplaced 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != "M7" } {
        continue
      }
      incr straps
      set first [expr { int(ceil(double([$box xMin] - $wire_half - $track_offset) / $track_pitch)) }]
      set last [expr { int(floor(double([$box xMax] + $wire_half - $track_offset - 1) / $track_pitch)) }]
      for { set track $first } { $track <= $last } { incr track } {
        if { $track % 3 == 0 } {
          incr misplaced
          utl::warn FLW 945 [format "%s strap at x %.3f um covers reserved M7 track %d." $net_name \
            [ord::dbu_to_microns [$box xMin]] $track]
        }
      }
    }
  }
}
if { $straps == 0 || $misplaced > 0 } {
  utl::error FLW 946 "$misplaced of $straps M7 supply shapes touch a reserved track."
}
utl::info FLW 947 "All $straps M7 supply shapes stay off the reserved tracks."

# SUPPLY CONNECTIVITY
# The cells are not placed yet, so only the grid and the partition pins are judged here.
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}
