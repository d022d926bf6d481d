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

# PARTITION JOINS
# Every M7 strap of a net that crosses one of a partition's M6 pins of that net must stand on it with
# a V6 via. pdngen drops a via that breaks a rule with only a warning, and a strap that loses its joins
# still passes the connectivity check below.
proc pin_rects { inst net_name } {
  lassign [$inst getOrigin] origin_x origin_y
  set orient [$inst getOrient]
  set sign_x [expr { $orient == "MY" || $orient == "R180" ? -1 : 1 }]
  set sign_y [expr { $orient == "MX" || $orient == "R180" ? -1 : 1 }]
  set rects {}
  foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if { [[$box getTechLayer] getName] != "M6" } {
        continue
      }
      set x0 [expr { $origin_x + $sign_x * [$box xMin] }]
      set x1 [expr { $origin_x + $sign_x * [$box xMax] }]
      set y0 [expr { $origin_y + $sign_y * [$box yMin] }]
      set y1 [expr { $origin_y + $sign_y * [$box yMax] }]
      lappend rects [list [expr { min($x0, $x1) }] [expr { min($y0, $y1) }] [expr { max($x0, $x1) }] \
        [expr { max($y0, $y1) }]]
    }
  }
  return $rects
}

# A strap within the via's M6 landing of a pin's end gets no via, since the landing would hang past it.
set landing [ord::microns_to_dbu 0.043]
set missing 0
foreach net_name {VDD VSS} {
  set straps {}
  set joins [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        if { [[$box getTechLayer] getName] == "M7" } {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
      }
      set via [$box getBlockVia]
      if { $via == "NULL" } {
        set via [$box getTechVia]
      }
      if { [[$via getBottomLayer] getName] == "M6" && [[$via getTopLayer] getName] == "M7" } {
        dict lappend joins [expr { ([$box xMin] + [$box xMax]) / 2 }] \
          [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
    }
  }
  foreach inst [$block getInsts] {
    if { [lsearch {drp_slice drp_switch} [[$inst getMaster] getName]] < 0 } {
      continue
    }
    set crossings 0
    set joined 0
    foreach rect [pin_rects $inst $net_name] {
      lassign $rect pin_x0 pin_y0 pin_x1 pin_y1
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set x [expr { ($x0 + $x1) / 2 }]
        if { $x - $landing < $pin_x0 || $x + $landing > $pin_x1 || $y0 > $pin_y0 || $y1 < $pin_y1 } {
          continue
        }
        incr crossings
        set found 0
        if { [dict exists $joins $x] } {
          foreach y [dict get $joins $x] {
            if { $y >= $pin_y0 && $y <= $pin_y1 } {
              set found 1
              break
            }
          }
        }
        if { $found } {
          incr joined
        } elseif { [incr missing] <= 10 } {
          set pin_y [ord::dbu_to_microns [expr { ($pin_y0 + $pin_y1) / 2 }]]
          utl::warn FLW 963 [format "%s strap at x %.3f um has no V6 via on the pin of %s at y %.3f um." \
            $net_name [ord::dbu_to_microns $x] [$inst getName] $pin_y]
        }
      }
    }
    utl::info FLW 964 "[$inst getName] $net_name: $joined of $crossings strap crossings on its pins have a V6 via."
    if { $crossings == 0 } {
      incr missing
    }
  }
}
if { $missing > 0 } {
  utl::error FLW 965 "$missing pin crossings lack a V6 via, or a partition has no strap over its pins."
}

# SUPPLY CONNECTIVITY
# The cells are not placed yet, so only the grid and the partition pins are judged here.
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}
