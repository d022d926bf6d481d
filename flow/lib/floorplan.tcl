proc macros_of_master { master_name } {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found [list [$inst getName] $inst]
    }
  }
  if { [llength $found] == 0 } {
    utl::error FLW 911 "No instance of $master_name."
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# MIRRORED MACRO PAIRS

# Pins of these macros are on their west edge. The first macro of a pair is
# mirrored (MY) so that both face the channel between them, and pairs stand
# back to back from x_um eastwards.
proc place_macro_pairs { insts x_um y_um channel_um } {
  set x $x_um
  foreach { west east } $insts {
    set width [ord::dbu_to_microns [[$west getMaster] getWidth]]
    place_macro -macro_name [$west getName] -location [list $x $y_um] -orientation MY -exact
    set x [expr { $x + $width + $channel_um }]
    if { $east != "" } {
      place_macro -macro_name [$east getName] -location [list $x $y_um] -orientation R0 -exact
      set x [expr { $x + $width }]
    }
  }
  foreach inst $insts {
    $inst setPlacementStatus FIRM
  }
  return $x
}

# MACRO KEEP-OUTS

# The rows are cut around each macro at the tap stage, but global placement
# does not follow rows, so each keep-out is also a hard placement blockage.
proc macro_keepouts { insts halo_x_um halo_y_um } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set halo_x [ord::microns_to_dbu $halo_x_um]
  set halo_y [ord::microns_to_dbu $halo_y_um]
  foreach inst $insts {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
      [expr { max([$box xMin] - $halo_x, [$core xMin]) }] \
      [expr { max([$box yMin] - $halo_y, [$core yMin]) }] \
      [expr { min([$box xMax] + $halo_x, [$core xMax]) }] \
      [expr { min([$box yMax] + $halo_y, [$core yMax]) }]
  }
}

# PIN ROWS

proc bus_bits { name low count } {
  set bits {}
  for { set bit $low } { $bit < $low + $count } { incr bit } {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Pins go on the die edge at a fixed pitch from start_um, measured from the
# west end of a north or south edge and from the south end of a west or east
# edge. Returns the position after the last pin.
proc place_pin_row { pins edge layer start_um pitch_um } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_x [ord::dbu_to_microns [$die xMax]]
  set die_y [ord::dbu_to_microns [$die yMax]]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [ord::dbu_to_microns [$tech_layer getWidth]]
  set length [expr { 8 * $width }]

  set position $start_um
  foreach pin $pins {
    switch $edge {
      south { set location [list $position 0] }
      north { set location [list $position $die_y] }
      west { set location [list 0 $position] }
      east { set location [list $die_x $position] }
    }
    if { $edge == "south" || $edge == "north" } {
      set size [list $width $length]
    } else {
      set size [list $length $width]
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    set position [expr { $position + $pitch_um }]
  }
  return $position
}

# SCAN PORTS SPREAD ALONG AN EDGE

# Chain k is stitched from the flops of the k-th strip across this edge (see
# scan.tcl), so its two ports go to the middle of that strip. Each port takes
# the free track nearest to that point, at least two tracks from any other pin.
proc place_scan_ports { edge layer chains } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set vertical_edge [expr { $edge == "west" || $edge == "east" }]
  set grid [$block findTrackGrid $tech_layer]
  if { $vertical_edge } {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set offset [lindex $tracks 0]
  set pitch [expr { [lindex $tracks 1] - $offset }]
  if { $vertical_edge } {
    set low [$core yMin]
    set high [$core yMax]
  } else {
    set low [$core xMin]
    set high [$core xMax]
  }

  set taken {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getName] == $layer } {
          lappend taken [expr { $vertical_edge ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2 }]
        }
      }
    }
  }

  for { set chain 0 } { $chain < $chains } { incr chain } {
    set centre [expr { $low + ($high - $low) * (2 * $chain + 1) / (2 * $chains) }]
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      set track [expr { $offset + round(double($centre - $offset) / $pitch) * $pitch }]
      for { set step 0 } { $step < 1000 } { incr step } {
        set candidate [expr { $track + ($step % 2 == 0 ? 1 : -1) * (($step + 1) / 2) * $pitch }]
        set clear 1
        foreach position $taken {
          if { abs($position - $candidate) < 2 * $pitch } {
            set clear 0
            break
          }
        }
        if { $clear } {
          break
        }
      }
      lappend taken $candidate
      set position [ord::dbu_to_microns $candidate]
      place_pin_row [list $port] $edge $layer $position 0
      set centre [expr { $candidate + 2 * $pitch }]
    }
  }
}
