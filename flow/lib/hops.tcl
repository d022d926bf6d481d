# LONG HOPS ROUND THE HARD BLOCKS
# Repair buffers a net along its Steiner tree, which runs straight over the
# partitions, where no cell can stand. Legalization then leaves its
# repeaters at the partitions' edges, and one hop between two of them runs
# over a whole partition, or a port buffer stands far from its port (the
# top's first closing round kept 48 such pins over the slew limit).
# hop_repeat gives every hop from a driver to one of its loads whose
# shortest path round the hard blocks is longer than limit um repeaters
# along that path, at most step um apart. The path is found on a grid of
# grid um, through the cells that rows cover. prefix names the new repeaters
# and nets, and the number of repeaters is returned. The top's clock stage
# calls it before its timing repair, and an ECO round that names a repeater
# (eco_hop_repeater) calls it before its own.

# The free grid cell nearest to a point (a block's pin lies on its edge, outside every row)
proc hop_cell { x y } {
  set column [expr { min(max($x / $::hop_grid, 0), $::hop_columns - 1) }]
  set row [expr { min(max($y / $::hop_grid, 0), $::hop_rows - 1) }]
  for { set ring 0 } { $ring < 8 } { incr ring } {
    for { set dc -$ring } { $dc <= $ring } { incr dc } {
      for { set dr -$ring } { $dr <= $ring } { incr dr } {
        set c [expr { $column + $dc }]
        set r [expr { $row + $dr }]
        if { max(abs($dc), abs($dr)) == $ring && [info exists ::hop_free($c,$r)] } {
          return [list $c $r]
        }
      }
    }
  }
  utl::error FLW 927 [format "No free grid cell near (%.2f, %.2f) um." [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y]]
}

# Breadth-first distances on the free grid from one cell, until every target cell is reached
proc hop_distances { start targets } {
  array unset ::hop_distance
  set ::hop_distance([join $start ,]) 0
  set left [dict create]
  foreach target $targets {
    dict set left [join $target ,] 1
  }
  dict unset left [join $start ,]
  set queue [list $start]
  set head 0
  while { $head < [llength $queue] && [dict size $left] > 0 } {
    lassign [lindex $queue $head] c r
    incr head
    set next [expr { $::hop_distance($c,$r) + 1 }]
    foreach { dc dr } { 1 0 -1 0 0 1 0 -1 } {
      set nc [expr { $c + $dc }]
      set nr [expr { $r + $dr }]
      if { ![info exists ::hop_free($nc,$nr)] || [info exists ::hop_distance($nc,$nr)] } {
        continue
      }
      set ::hop_distance($nc,$nr) $next
      dict unset left $nc,$nr
      lappend queue [list $nc $nr]
    }
  }
}

# The path from a target back to the start, going straight on where it can
proc hop_path { target } {
  set path [list $target]
  lassign $target c r
  set direction {}
  while { $::hop_distance($c,$r) > 0 } {
    set want [expr { $::hop_distance($c,$r) - 1 }]
    set steps [list {*}$direction 1 0 -1 0 0 1 0 -1]
    foreach { dc dr } $steps {
      set nc [expr { $c + $dc }]
      set nr [expr { $r + $dr }]
      if { [info exists ::hop_distance($nc,$nr)] && $::hop_distance($nc,$nr) == $want } {
        set direction [list $dc $dr]
        set c $nc
        set r $nr
        break
      }
    }
    lappend path [list $c $r]
  }
  return $path
}

proc hop_repeat { master_name limit step grid prefix } {
  global hop_grid hop_columns hop_rows hop_free hop_distance
  set block [ord::get_db_block]
  set hop_master [[ord::get_db] findMaster $master_name]
  if { $hop_master == "NULL" } {
    utl::error FLW 926 "No repeater $master_name for long hops."
  }
  set hop_grid [ord::microns_to_dbu $grid]
  set die [$block getDieArea]
  set hop_columns [expr { [$die xMax] / $hop_grid }]
  set hop_rows [expr { [$die yMax] / $hop_grid }]
  # A cell is free where a row covers its centre, so that every repeater
  # on a path has a site near it. Neither the hard blocks nor the channels
  # between the slices, which are too narrow for rows, hold one.
  array unset hop_free
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_low [expr { int(ceil(([$box yMin] - $hop_grid / 2.0) / $hop_grid)) }]
    for { set r $row_low } { $r * $hop_grid + $hop_grid / 2 < [$box yMax] } { incr r } {
      set column_low [expr { int(ceil(([$box xMin] - $hop_grid / 2.0) / $hop_grid)) }]
      for { set c $column_low } { $c * $hop_grid + $hop_grid / 2 < [$box xMax] } { incr c } {
        set hop_free($c,$r) 1
      }
    }
  }

  set hop_clock_nets [dict create]
  foreach net [sta::find_all_clk_nets] {
    dict set hop_clock_nets [$net getName] 1
  }
  set hops {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}
         || [dict exists $hop_clock_nets [$net getName]] } {
      continue
    }
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] - x y
      if { [$iterm isOutputSignal] } {
        set driver [list $x $y]
      } elseif { [$iterm isInputSignal] } {
        lappend loads [list iterm $iterm $x $y]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      if { [$bterm getIoType] == "INPUT" } {
        set driver [list $x $y]
      } else {
        lappend loads [list bterm $bterm $x $y]
      }
    }
    if { [llength $driver] != 2 } {
      continue
    }
    lassign $driver driver_x driver_y
    # Loads within half the limit of their driver, in Manhattan distance,
    # are not searched, which keeps the search short: a detour of more than
    # twice the straight distance is not looked for.
    set far {}
    foreach load $loads {
      lassign $load - - x y
      if { abs($x - $driver_x) + abs($y - $driver_y) > $limit / 2.0 * [ord::microns_to_dbu 1] } {
        lappend far $load
      }
    }
    if { [llength $far] == 0 } {
      continue
    }
    set start [hop_cell $driver_x $driver_y]
    set targets [lmap load $far { hop_cell [lindex $load 2] [lindex $load 3] }]
    hop_distances $start $targets
    foreach load $far target $targets {
      if { ![info exists hop_distance([join $target ,])] } {
        utl::error FLW 928 "No path round the hard blocks for [$net getName]."
      }
      set length [expr { $hop_distance([join $target ,]) * $grid }]
      if { $length > $limit } {
        lappend hops [list $net [lrange $load 0 1] $length [hop_path $target]]
      }
    }
  }

  set hop_repeaters 0
  foreach hop $hops {
    lassign $hop net load length path
    lassign $load kind term
    set name [$term getName]
    set count [expr { int(ceil($length / $step)) - 1 }]
    # The path runs from the load back to the driver: the repeater nearest the
    # load goes in first and drives it, and each further one drives the last.
    set last [expr { [llength $path] - 1 }]
    for { set index 1 } { $index <= $count } { incr index } {
      lassign [lindex $path [expr { round(double($index) * $last / ($count + 1)) }]] column row
      set repeater [odb::dbInst_create $block $hop_master "${prefix}_repeater_$hop_repeaters"]
      set hop_net [odb::dbNet_create $block "${prefix}_net_$hop_repeaters"]
      set input_net [$term getNet]
      $term disconnect
      $term connect $hop_net
      foreach iterm [$repeater getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect $input_net
          set next_term $iterm
        } elseif { [$iterm isOutputSignal] } {
          $iterm connect $hop_net
        }
      }
      set x [expr { $column * $hop_grid + $hop_grid / 2 - [$hop_master getWidth] / 2 }]
      set y [expr { $row * $hop_grid + $hop_grid / 2 - [$hop_master getHeight] / 2 }]
      $repeater setLocation $x $y
      $repeater setPlacementStatus PLACED
      set term $next_term
      set kind iterm
      incr hop_repeaters
    }
    utl::info FLW 929 [format "%s to %s: %.1f um round the hard blocks, %d repeaters." [$net getName] $name \
      $length $count]
  }
  utl::info FLW 930 "[llength $hops] long hops got $hop_repeaters repeaters."
  return $hop_repeaters
}
