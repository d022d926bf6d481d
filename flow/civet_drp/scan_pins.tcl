# SCAN PORTS AT THE CHANNELS' ENDS
# A partition's chains end on its pin edge, which faces one of the two channels between the rows of
# partitions. The vertical channels between the slices hold no row (each is 12 um wide, and a row beside
# a partition needs 14 um), so no repeater can stand on a net that runs up one. The first pin plan put
# these ports on the north and south edges over those channels, and its closing round kept 48 pins over
# the slew limit there, each on a hop of 100 to 260 um without a repeater (runs/civet_drp_eco_1.rst).
# Each chain of a partition therefore has both ports on the west or the east edge, at the end of the
# channel that its partition faces: the end nearer to its partition pin, with the die's middle as the
# border. The west strip and the east region have rows all the way, so a repeater can stand every few
# microns on the way. The ports go on M4 between the stream pins (west) or the record pins (east), on
# the free tracks nearest to the channel's middle, at least three tracks from any other pin.

proc on_track { position } {
  return [expr { 0.012 + 0.048 * round(($position - 0.012) / 0.048) }]
}

# scan_en on the south edge, over the middle of the channel between the south slices
proc place_scan_enable { outline } {
  lassign [dict get $outline channels south_slices] channel_west - channel_east
  set middle [expr { ($channel_west + $channel_east) / 2 }]
  place_pin_row [list scan_en] south M5 [on_track [expr { $middle - 0.192 / 2 }]] 0.192
}

# The channel that a partition's pin edge faces
proc scan_channel { partition } {
  if { [lsearch {u_slice0 u_slice1 u_switch} $partition] >= 0 } {
    return north
  }
  return south
}

# Free M4 tracks on a west or east edge: count of them, nearest first to centre_um, each at least
# gap_um from every pin on that edge but those named in ignored
proc scan_edge_tracks { edge centre_um count gap_um ignored } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set layer [[ord::get_db_tech] findLayer M4]
  set edge_x [expr { $edge == "west" ? [$die xMin] : [$die xMax] }]
  set taken {}
  foreach bterm [$block getBTerms] {
    if { [lsearch -exact $ignored [$bterm getName]] >= 0 } {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [$box getTechLayer] == $layer && ([$box xMin] == $edge_x || [$box xMax] == $edge_x) } {
          lappend taken [expr { ([$box yMin] + [$box yMax]) / 2 }]
        }
      }
    }
  }
  set tracks [[$block findTrackGrid $layer] getGridY]
  set offset [lindex $tracks 0]
  set pitch [expr { [lindex $tracks 1] - $offset }]
  set gap [ord::microns_to_dbu $gap_um]
  set first [expr { $offset + round(double([ord::microns_to_dbu $centre_um] - $offset) / $pitch) * $pitch }]
  set found {}
  for { set step 0 } { [llength $found] < $count && $step < 4000 } { incr step } {
    set candidate [expr { $first + ($step % 2 == 0 ? 1 : -1) * (($step + 1) / 2) * $pitch }]
    if { $candidate < [$core yMin] || $candidate > [$core yMax] } {
      continue
    }
    set clear 1
    foreach position $taken {
      if { abs($position - $candidate) < $gap } {
        set clear 0
        break
      }
    }
    if { $clear } {
      lappend found $candidate
      lappend taken $candidate
    }
  }
  if { [llength $found] < $count } {
    utl::error FLW 958 "Only [llength $found] of $count free M4 tracks near $centre_um um on the $edge edge."
  }
  return [lsort -integer $found]
}

# Places the ports of the partitions' chains. Each entry of chains is {port partition x}, where x is
# the partition pin's position along the channel in database units.
proc place_scan_ports_at_channels { chains outline } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set middle_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
  set layer [[ord::get_db_tech] findLayer M4]
  set width [ord::dbu_to_microns [$layer getWidth]]
  set length [expr { 8 * $width }]
  set die_x [ord::dbu_to_microns [$die xMax]]

  set groups [dict create]
  set ports {}
  foreach chain $chains {
    lassign $chain port partition x
    set edge [expr { $x < $middle_x ? "west" : "east" }]
    dict lappend groups "[scan_channel $partition] $edge" [list $x $port]
    lappend ports $port
  }
  dict for { key members } $groups {
    lassign $key channel edge
    lassign [dict get $outline channels $channel] - y1 - y2
    # The ports of the partition pins nearest to the edge take the lowest tracks; none of the nets
    # cross another's path inside the channel.
    set order [lsort -integer -index 0 -increasing $members]
    if { $edge == "east" } {
      set order [lreverse $order]
    }
    set positions [scan_edge_tracks $edge [expr { ($y1 + $y2) / 2 }] [llength $order] 0.144 $ports]
    foreach member $order position $positions {
      set x [expr { $edge == "west" ? 0 : $die_x }]
      place_pin -pin_name [lindex $member 1] -layer M4 -location [list $x [ord::dbu_to_microns $position]] \
        -pin_size [list $length $width] -force_to_die_boundary
    }
    utl::info FLW 959 [format "%d scan ports of the %s channel on the %s edge, %.3f to %.3f um." \
      [llength $order] $channel $edge [ord::dbu_to_microns [lindex $positions 0]] \
      [ord::dbu_to_microns [lindex $positions end]]]
  }
}
