proc clock_port_xy { port_name } {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc clock_place_buffer { master name x y input_net } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  $buffer setLocation [expr { [ord::microns_to_dbu $x] - [$master getWidth] / 2 }] \
    [expr { [ord::microns_to_dbu $y] - [$master getHeight] / 2 }]
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $input_net
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $net
    }
  }
  return $buffer
}

# Repeaters along a path of points in um, driven from a net whose driver stands at the first point.
# A repeater stands every spacing um along the path and one at its end. Returns one segment for each
# repeater: its output net and the stretch of the path that the net covers, {net x0 y0 x1 y1}, with
# the last segment ending where the path ends.
proc clock_trunk { input_net points master spacing prefix } {
  set stops {}
  set travelled 0.0
  set next_stop $spacing
  for { set i 1 } { $i < [llength $points] } { incr i } {
    lassign [lindex $points [expr { $i - 1 }]] x0 y0
    lassign [lindex $points $i] x1 y1
    set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    while { $next_stop < $travelled + $length - 1e-6 } {
      set fraction [expr { ($next_stop - $travelled) / $length }]
      lappend stops [list [expr { $x0 + ($x1 - $x0) * $fraction }] [expr { $y0 + ($y1 - $y0) * $fraction }]]
      set next_stop [expr { $next_stop + $spacing }]
    }
    set travelled [expr { $travelled + $length }]
  }
  # The last repeater goes to the end of the path, or replaces a stop within a third of a spacing of it.
  lassign [lindex $points end] end_x end_y
  if { [llength $stops] > 0 && $travelled - ($next_stop - $spacing) < $spacing / 3 } {
    set stops [lrange $stops 0 end-1]
  }
  lappend stops [list $end_x $end_y]

  set segments {}
  set net $input_net
  set count 0
  foreach stop $stops {
    lassign $stop x y
    set buffer [clock_place_buffer $master "${prefix}_$count" $x $y $net]
    set net [[clock_output_of $buffer] getNet]
    if { [llength $segments] > 0 } {
      lset segments end 3 $x
      lset segments end 4 $y
    }
    lappend segments [list $net $x $y $x $y]
    incr count
  }
  lassign [lindex $points end] x y
  lset segments end 3 $x
  lset segments end 4 $y
  return $segments
}

# The trunk net whose stretch passes nearest to a point.
proc clock_segment_at { segments x y } {
  set best ""
  set best_distance 0.0
  foreach segment $segments {
    lassign $segment net x0 y0 x1 y1
    set near_x [expr { max(min($x0, $x1), min(max($x0, $x1), $x)) }]
    set near_y [expr { max(min($y0, $y1), min(max($y0, $y1), $y)) }]
    set distance [expr { abs($near_x - $x) + abs($near_y - $y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# A buffer at a point, driven from a trunk net, driving a new net.
proc clock_tap_buffer { trunk_net x y master name } {
  return [clock_place_buffer $master $name $x $y $trunk_net]
}
