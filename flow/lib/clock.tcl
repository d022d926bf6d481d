# MACRO CLOCK PINS

# The tree builder puts macros on a tree of their own and clocks them well
# ahead of the flops. Their clock pins are taken off the clock net before the
# tree is built and hung on the nearest leaf of the register tree after it.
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

proc clock_leaf_nets { root_name } {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" && ![string match "clknet*" [$net getName]] } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set flops 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [string match "SDFH*" [[[$iterm getInst] getMaster] getName]] } {
        incr flops
      }
    }
    if { $flops > 0 } {
      lappend leaves [list $net [$driver getInst]]
    }
  }
  return $leaves
}

proc clock_attach_macros { } {
  global detached_clock_pins
  if { ![info exists detached_clock_pins] || [llength $detached_clock_pins] == 0 } {
    return
  }
  set leaves [clock_leaf_nets core_clk]
  if { [llength $leaves] == 0 } {
    utl::error FLW 933 "No leaf of the register clock tree was found."
  }
  foreach entry $detached_clock_pins {
    lassign $entry iterm old_net
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net driver
      lassign [$driver getLocation] leaf_x leaf_y
      set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
      if { $best == "" || $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
    $iterm connect $best
  }
  utl::info FLW 934 "Hung [llength $detached_clock_pins] macro clock pins on the register tree."
  set detached_clock_pins {}
}
