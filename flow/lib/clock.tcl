# MACRO CLOCK PINS

# The tree builder puts macros and clock gates on a short tree of their own
# and clocks them well ahead of the flops. Macro clock pins are taken off the
# clock net before the tree is built and get a buffer of their own on the
# register tree after it.
proc clock_detach_macros { master_name pin_name } {
  global detached_clock_pins
  if { ![info exists detached_clock_pins] } {
    set detached_clock_pins {}
  }
  set count 0
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != $master_name } {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if { $net == "NULL" } {
      utl::error FLW 931 "[$inst getName]/$pin_name has no clock."
    }
    lappend detached_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
    incr count
  }
  utl::info FLW 932 "Took $count $master_name/$pin_name clock pins off the tree."
}

# REGISTER TREE

proc clock_is_gate { master_name } {
  return [string match "ICG*" $master_name]
}

proc clock_is_buffer { master } {
  set name [$master getName]
  return [expr { [string match "BUF*" $name] || [string match "INV*" $name] \
    || [string match "HB*" $name] }]
}

# Walks from the clock port through buffers and inverters and stops at clock
# gates, so every net returned carries the free-running clock. Each entry is
# {net driver depth}, with an empty driver for the port net.
proc clock_free_nets { port_name } {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  if { $port == "NULL" } {
    utl::error FLW 935 "No clock port $port_name."
  }
  set queue [list [list [$port getNet] "" 0]]
  set nets {}
  while { [llength $queue] > 0 } {
    set entry [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $entry
    lassign $entry net driver depth
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] || [clock_is_gate [$master getName]] || ![clock_is_buffer $master] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend queue [list [$output getNet] $inst [expr { $depth + 1 }]]
        }
      }
    }
  }
  return $nets
}

# Free nets that clock at least one flop, with their drivers.
proc clock_free_leaves { port_name } {
  set leaves {}
  foreach entry [clock_free_nets $port_name] {
    lassign $entry net driver depth
    if { $driver == "" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [string match "SDF*" [[[$iterm getInst] getMaster] getName]] } {
        lappend leaves [list $net $driver $depth]
        break
      }
    }
  }
  if { [llength $leaves] == 0 } {
    utl::error FLW 933 "No leaf of the register clock tree was found."
  }
  return $leaves
}

proc clock_nearest { entries x y } {
  set best ""
  set best_distance 0
  foreach entry $entries {
    lassign $entry net driver
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $entry
      set best_distance $distance
    }
  }
  return $best
}

# Each macro gets a copy of its nearest leaf buffer, placed below its clock
# pins and driven from the same net as that leaf. clock_balance then moves
# the copy along the tree until the macro meets the flops.
proc clock_attach_macros { port_name } {
  global detached_clock_pins
  if { ![info exists detached_clock_pins] || [llength $detached_clock_pins] == 0 } {
    return
  }
  set block [ord::get_db_block]
  set leaves [clock_free_leaves $port_name]

  set pins_of [dict create]
  foreach entry $detached_clock_pins {
    set iterm [lindex $entry 0]
    dict lappend pins_of [[$iterm getInst] getName] $iterm
  }

  set count 0
  dict for {macro_name iterms} $pins_of {
    lassign [[lindex $iterms 0] getAvgXY] found x y
    lassign [clock_nearest $leaves $x $y] leaf_net leaf_driver
    set parent_net ""
    foreach input [$leaf_driver getITerms] {
      if { [$input isInputSignal] } {
        set parent_net [$input getNet]
      }
    }

    set master [$leaf_driver getMaster]
    set buffer [odb::dbInst_create $block $master "clock_macro_buffer_$count"]
    set net [odb::dbNet_create $block "clock_macro_$count"]
    $net setSigType CLOCK
    $buffer setLocation [expr { $x - [$master getWidth] }] [expr { $y - [$master getHeight] / 2 }]
    $buffer setPlacementStatus PLACED
    foreach pin [$buffer getITerms] {
      if { [$pin isInputSignal] } {
        $pin connect $parent_net
      } elseif { [$pin isOutputSignal] } {
        $pin connect $net
      }
    }
    foreach iterm $iterms {
      $iterm connect $net
    }
    incr count
  }
  utl::info FLW 934 "Gave $count macros a clock buffer on the register tree."
  set detached_clock_pins {}
}

# TAP POINTS ON THE FREE TREE

proc clock_output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc clock_arrival { iterm } {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

proc clock_mean_arrival { iterms } {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr { $sum + [clock_arrival $iterm] }]
  }
  return [expr { $sum / [llength $iterms] }]
}

# Every buffer output on the free tree, with its arrival.
proc clock_taps { port_name } {
  set taps {}
  foreach entry [clock_free_nets $port_name] {
    lassign $entry net driver depth
    if { $driver != "" } {
      lappend taps [list $net $driver [clock_arrival [clock_output_of $driver]]]
    }
  }
  return $taps
}

proc clock_flops_of { leaves } {
  set flops {}
  foreach entry $leaves {
    foreach iterm [[lindex $entry 0] getITerms] {
      if { [$iterm isInputSignal] && [string match "SDF*" [[[$iterm getInst] getMaster] getName]] } {
        lappend flops $iterm
      }
    }
  }
  return $flops
}

# Flop clock pins below a gate output, through the buffers of its branch.
proc clock_branch_flops { gate_output } {
  set flops {}
  set queue [list [$gate_output getNet]]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [string match "SDF*" [$master getName]] } {
        lappend flops $iterm
      } elseif { [clock_is_buffer $master] } {
        set output [clock_output_of [$iterm getInst]]
        if { $output != "" && [$output getNet] != "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $flops
}

# Moves the clock input of a buffer or gate to the tap whose arrival brings
# its sinks closest to the target. A tap 4 um farther away must gain 1 ps.
proc clock_retap { input sinks target taps } {
  set block [ord::get_db_block]
  set error [expr { [clock_mean_arrival $sinks] - $target }]
  set wanted [expr { [clock_arrival $input] - $error }]
  lassign [[$input getInst] getLocation] x y
  set best ""
  set best_cost 0
  foreach tap $taps {
    lassign $tap net driver arrival
    if { $driver == [$input getInst] } {
      continue
    }
    lassign [$driver getLocation] tap_x tap_y
    set distance [expr { (abs($tap_x - $x) + abs($tap_y - $y)) / double([$block getDbUnitsPerMicron]) }]
    set cost [expr { abs($arrival - $wanted) + 0.25 * $distance }]
    if { $best == "" || $cost < $best_cost } {
      set best $net
      set best_cost $cost
    }
  }
  utl::info FLW 936 [format "%s: sinks %.0f ps late, tap wanted at %.0f ps, %s" \
    [$input getName] $error $wanted [$best getName]]
  if { [$input getNet] != $best } {
    $input disconnect
    $input connect $best
    return 1
  }
  return 0
}

# CLOCK GATES AND MACROS ONTO THE FREE TREE

# The tree builder clocks the gates and the macros from a short tree of its
# own. Each gate is moved to the tap whose arrival, plus the delay of the gate
# and its branch, meets the mean arrival at the free flops, so a gate is
# clocked as late as its branch allows. Each macro buffer is moved so that the
# macro meets that mean too. Arrivals are of the slow corner with placement
# parasitics.
proc clock_balance { port_name } {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set target [clock_mean_arrival [clock_flops_of [clock_free_leaves $port_name]]]
  set taps [clock_taps $port_name]

  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [clock_is_gate [$master getName]] } {
      set sinks [clock_branch_flops [$inst findITerm GCLK]]
      incr moved [clock_retap [$inst findITerm CLK] $sinks $target $taps]
    } elseif { [string match "clock_macro_buffer_*" [$inst getName]] } {
      set sinks {}
      foreach iterm [[[clock_output_of $inst] getNet] getITerms] {
        if { [$iterm isInputSignal] } {
          lappend sinks $iterm
        }
      }
      set input ""
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          set input $iterm
        }
      }
      incr moved [clock_retap $input $sinks $target $taps]
    }
  }
  utl::info FLW 937 [format "Moved %d clock inputs, free flops at %.0f ps." $moved $target]
}

# Buffers of the first macro tree that lost all their loads.
proc clock_remove_idle_buffers { port_name } {
  set removed 0
  set found 1
  while { $found } {
    set found 0
    foreach entry [clock_free_nets $port_name] {
      lassign $entry net driver depth
      if { $driver == "" } {
        continue
      }
      set loads 0
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          incr loads
        }
      }
      if { $loads == 0 } {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set found 1
      }
    }
  }
  utl::info FLW 938 "Removed $removed clock buffers that drove nothing."
}

# LONG CLOCK NETS

# A clock net whose worst sink slew is over the limit is split in two: the
# sinks on the far side of the centre of all sinks from the driver go to a
# copy of the driver, placed at their own centre and fed from the driver's
# input net. The copy stands at the same depth as the driver, so the moved
# sinks keep about the same arrival. Slews are read from the timing graph as
# it stands, so parasitics must be loaded. Returns the nets it changed.
proc clock_split_slow_nets { limit_ps } {
  set block [ord::get_db_block]
  set changed {}
  set count 0
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [$iterm isInputSignal] } {
        lappend sinks $iterm
      }
    }
    if { $driver == "" || [llength $sinks] < 4 || ![clock_is_buffer [[$driver getInst] getMaster]] } {
      continue
    }
    set worst 0.0
    foreach iterm $sinks {
      set pin [get_pins -quiet [$iterm getName]]
      if { [llength $pin] } {
        set worst [expr { max($worst, [get_property $pin slew_max]) }]
      }
    }
    if { $worst <= $limit_ps } {
      continue
    }

    # Far sinks: those beyond the centre of all sinks, along the axis on
    # which the sinks spread the most from the driver.
    lassign [$driver getAvgXY] found driver_x driver_y
    set sum_x 0.0
    set sum_y 0.0
    set spread_x 0.0
    set spread_y 0.0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      set spread_x [expr { max($spread_x, abs($x - $driver_x)) }]
      set spread_y [expr { max($spread_y, abs($y - $driver_y)) }]
    }
    set centre_x [expr { $sum_x / [llength $sinks] }]
    set centre_y [expr { $sum_y / [llength $sinks] }]
    set far {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      if { $spread_y >= $spread_x } {
        set beyond [expr { ($y - $centre_y) * ($centre_y - $driver_y) >= 0 && $y != $driver_y }]
      } else {
        set beyond [expr { ($x - $centre_x) * ($centre_x - $driver_x) >= 0 && $x != $driver_x }]
      }
      if { $beyond } {
        lappend far $iterm
      }
    }
    if { [llength $far] < 2 || [llength $far] == [llength $sinks] } {
      continue
    }

    set far_x 0.0
    set far_y 0.0
    foreach iterm $far {
      lassign [$iterm getAvgXY] found x y
      set far_x [expr { $far_x + $x / [llength $far] }]
      set far_y [expr { $far_y + $y / [llength $far] }]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set input [clock_input_pin $inst]
    set copy [odb::dbInst_create $block $master "clock_split_buffer_$count"]
    set copy_net [odb::dbNet_create $block "clock_split_$count"]
    $copy_net setSigType CLOCK
    $copy setLocation [expr { int($far_x) - [$master getWidth] / 2 }] [expr { int($far_y) - [$master getHeight] / 2 }]
    $copy setPlacementStatus PLACED
    foreach pin [$copy getITerms] {
      if { [$pin isInputSignal] } {
        $pin connect [$input getNet]
      } elseif { [$pin isOutputSignal] } {
        $pin connect $copy_net
      }
    }
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $copy_net
    }
    utl::info FLW 939 [format "%s: %.0f ps, %d of %d sinks moved to %s." [$net getName] $worst \
      [llength $far] [llength $sinks] [$copy getName]]
    lappend changed $net $copy_net [$input getNet]
    incr count
  }
  utl::info FLW 946 "Split $count clock nets over $limit_ps ps."
  return $changed
}

proc clock_input_pin { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  utl::error FLW 947 "[$inst getName] has no input."
}
