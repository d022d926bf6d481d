set eco_script [file normalize [info script]]

# EXTRACTION SESSION
# Once extract_parasitics has run in a session, the detailed router there
# reads the routed wires with hundreds of thousands of markers. Every
# extraction therefore runs in a session of its own, started below.
if { [info exists ::env(ECO_EXTRACT)] } {
  lassign $::env(ECO_EXTRACT) odb_file spef_file
  read_db $odb_file
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_file
  exit
}

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
source $::env(ECO_SETTINGS)
set block [ord::get_db_block]

# ROUTING SETTINGS OF THE LEVEL
source $::env(FASTROUTE_TCL)
if { [env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL] } {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

# PARASITICS FROM THE ROUTED WIRES
# The kit has one set of extraction rules, so every corner reads the same
# extraction and only the cells differ.
proc eco_extract { name odb_file } {
  set spef $::env(OBJECTS_DIR)/$name.spef
  set ::env(ECO_EXTRACT) [list $odb_file $spef]
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $::eco_script \
    >@ stdout 2>@ stderr
  unset ::env(ECO_EXTRACT)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# The round reads the routed wires of its database before its constraints
# (a mending pass times nothing and reads none).
if { ![info exists ::env(ECO_MEND)] } {
  eco_extract 6_0_eco_base $::env(ECO_SOURCE)
}

# CONSTRAINTS ON THE BUILT TREE
# The SDC sets the ports' budgets from the register whose clock arrives
# nearest the mean (at_mean_arrival), and keeps that register. Sourced before
# the routed wires were read, it picked on the front end's first round's
# database a register whose clock, once the wires were read, came 44 ps after
# the one that sign-off picks with them, so the round read every input's hold
# 44 ps too well and its setup 44 ps too badly. It is therefore sourced once
# the wires are read, as sign-off does.
# As in the clock tree stage, scan_en is left free so that the shift paths
# get hold repair too, and setup from it is left out of repair.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

proc eco_leaf_sinks {} {
  set sinks {}
  foreach net [[ord::get_db_block] getNets] {
    if { ![string match $::eco_leaf_nets [$net getName]] } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend sinks $net $iterm [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
      }
    }
  }
  return $sinks
}

proc eco_figures { label } {
  set hold_misses [llength [find_timing_paths -path_delay min -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]]
  set leaf_slew 0
  foreach { net iterm pin } [eco_leaf_sinks] {
    set leaf_slew [expr { max($leaf_slew, [get_property $pin slew_max]) }]
  }
  utl::info FLW 971 [format "%s: setup WNS %.1f ps (slow), hold WNS %.1f ps (fast), %.1f ps (slow),\
%d hold endpoints and %d slew pins over, SRAM clock pins at most %.1f ps" $label \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min] \
    [sta::worst_slack -corner slow -min] $hold_misses [sta::max_slew_violation_count] $leaf_slew]
}

# MENDING PASS
# With ECO_MEND set, the session is a mending pass after a round: it reads
# the round's own 6_1_fill.odb, changes no cell, and routes again the signal
# nets (never a clock or supply net) of each marker of the router's check
# after the round that names a routed net, and every signal net with a wire
# within 50 nm of such a marker (ECO_MEND: lines 'net NAME' and 'box X1 Y1 X2
# Y2'). Every other wire is held as in the round. With every signal net within
# 1 um, the slice's B0 pass had 1,118 nets to route for 67 markers, as many
# as its round.
# A round may also be given the check's list of the round before it
# (ECO_CARRY), whose nets it then routes again with its own, as a mending
# pass would; an empty list adds none.
set mend [info exists ::env(ECO_MEND)]
set mend_nets [dict create]
set mend_boxes {}
set mend_file ""
if { $mend } {
  set mend_file $::env(ECO_MEND)
} elseif { [info exists ::env(ECO_CARRY)] } {
  if { ![file exists $::env(ECO_CARRY)] } {
    utl::error FLW 1004 "$::env(ECO_CARRY) is missing."
  }
  if { [file size $::env(ECO_CARRY)] > 0 } {
    set mend_file $::env(ECO_CARRY)
  }
}
if { $mend_file != "" } {
  set mend_clock_nets [dict create]
  foreach net [sta::find_all_clk_nets] {
    dict set mend_clock_nets [$net getName] 1
  }
  set stream [open $mend_file]
  foreach line [split [string trim [read $stream]] \n] {
    if { [regexp {^box (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> x1 y1 x2 y2] } {
      set margin [expr { [$block getDbUnitsPerMicron] / 20 }]
      lappend mend_boxes [list [expr { $x1 - $margin }] [expr { $y1 - $margin }] [expr { $x2 + $margin }] \
        [expr { $y2 + $margin }]]
      continue
    }
    if { ![regexp {^net (\S+)$} $line -> name] } {
      utl::error FLW 912 "Unread line in $mend_file: $line"
    }
    set net [$block findNet $name]
    if { $net == "NULL" } {
      utl::error FLW 912 "Net $name of $mend_file is not in the design."
    }
    if { [$net isSpecial] || [dict exists $mend_clock_nets $name] } {
      continue
    }
    dict set mend_nets $name 1
  }
  close $stream
  if { $mend && [dict size $mend_nets] == 0 } {
    utl::error FLW 913 "$mend_file names no net to mend."
  }
  # Port pins stand on every other track at the edge, so a port net routed
  # again among held neighbours left its markers with them pass after pass
  # (the front end's input ports after its third round). Every port net whose
  # pin lies within 2 um of the pin of a port net to mend is routed again too.
  set mend_pins {}
  dict for { name - } $mend_nets {
    foreach bterm [[$block findNet $name] getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend mend_pins [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      }
    }
  }
  set pin_reach [expr { 2 * [$block getDbUnitsPerMicron] }]
  set port_nets 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" || [$net isSpecial] || [dict exists $mend_nets [$net getName]]
         || [dict exists $mend_clock_nets [$net getName]] } {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      foreach pin $mend_pins {
        if { abs($x - [lindex $pin 0]) <= $pin_reach && abs($y - [lindex $pin 1]) <= $pin_reach } {
          dict set mend_nets [$net getName] 1
          incr port_nets
          break
        }
      }
    }
  }
  utl::info FLW 915 "$port_nets port nets beside the port nets to mend are routed again too."
  if { $mend } {
    utl::info FLW 914 "Mending pass on [dict size $mend_nets] nets."
  } else {
    utl::info FLW 1005 "[dict size $mend_nets] nets that the check of the round before named are routed again too."
  }
}

# SRAM CLOCK LEAVES OVER THE LIMIT
set slow_leaves {}
if { !$mend } {
  eco_figures "base"
  foreach { net sink pin } [eco_leaf_sinks] {
    if { [get_property $pin slew_max] > $eco_leaf_slew } {
      lappend slow_leaves $net $sink
    }
  }
}

# STATE BEFORE THE LOGIC CHANGES
proc eco_instances {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
proc eco_terminals { net } {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [$iterm getName]
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}
# A master's outline, pin shapes and obstructions on routing and cut
# layers, each list sorted. The kit's threshold-voltage flavours of a cell
# differ only in their implant layers (RVTN against SLVTN), which the
# router does not read.
proc eco_master_shapes { master } {
  set pins {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pins [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    if { [lsearch {ROUTING CUT} [[$box getTechLayer] getType]] < 0 } {
      continue
    }
    lappend obstructions [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [list [$master getWidth] [$master getHeight] [lsort $pins] [lsort $obstructions]]
}
proc eco_same_pins { old_name new_name } {
  set old_master [[ord::get_db] findMaster $old_name]
  set new_master [[ord::get_db] findMaster $new_name]
  return [expr { [eco_master_shapes $old_master] == [eco_master_shapes $new_master] }]
}

remove_fillers
set before [eco_instances]
set wired [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    dict set wired [$net getName] [eco_terminals $net]
  }
}

# GLOBAL ROUTING OF THE WHOLE LEVEL
# Where a level asks for it (eco_global_route, with eco_reroute_all), the
# round runs no incremental global route: every net is routed globally again
# once the changes are placed. A mending pass keeps the incremental session. On the top's first round's database, repair
# in an incremental session stopped with GRT-0703 (no route segment at a pin
# position), even with no change made before it.
set global_all [expr { !$mend && [info exists eco_global_route] && $eco_global_route }]
if { $global_all && !([info exists eco_reroute_all] && $eco_reroute_all) } {
  utl::error FLW 967 "eco_global_route needs eco_reroute_all."
}
# SLOW DRIVERS TO SLVT
# Drivers of nets over the slew limit first change to SLVT, which keeps the
# footprint and the pins, where the level asks for it. Repair then buffers
# only the nets that the stronger driver leaves over.
# A level may swap the drivers of nets over a lower transition
# (eco_slew_vt_limit, in ps, with its constraints' own limit in
# eco_slew_limit), to keep repair's buffers, which need routing, for the
# nets that the swap leaves over the limit itself. The swaps come before the
# incremental global-routing session, since the global router destroys the
# wires of every net on a cell whose master changes in the session: the
# slice's second B0 round then had 263 nets to route for 109 swaps.
if { !$mend && [info exists eco_slew_vt] && $eco_slew_vt } {
  set slew_report $::env(REPORTS_DIR)/6_0_eco_slew.rpt
  if { [info exists eco_slew_vt_limit] } {
    set_max_transition $eco_slew_vt_limit [current_design]
  }
  sta::redirect_file_begin $slew_report
  report_check_types -max_slew -violators
  sta::redirect_file_end
  if { [info exists eco_slew_vt_limit] } {
    set_max_transition $eco_slew_limit [current_design]
  }
  set stream [open $slew_report]
  set swapped [dict create]
  foreach line [split [read $stream] \n] {
    if { ![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name] } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin_name]] \
                      -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set master_name [[$inst getMaster] getName]
      if { [dict exists $swapped [$inst getName]] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master_name -> stem] } {
        continue
      }
      set master [[ord::get_db] findMaster ${stem}SL]
      # The flow's don't-use list holds: it keeps the scan flops and clock
      # gates, which are clock sinks that B0 freezes, out of the swap.
      set banned 0
      foreach pattern $::env(DONT_USE_CELLS) {
        set banned [expr { $banned || [string match $pattern ${stem}SL] }]
      }
      if { $master != "NULL" && !$banned && [$inst swapMaster $master] } {
        dict set swapped [$inst getName] $master_name
      }
    }
  }
  close $stream
  utl::info FLW 979 "[dict size $swapped] drivers of nets over the slew limit changed to SLVT."
}
# SLOW DRIVERS SIZED UP
# Where the level asks for it (eco_slew_size), the driver of each net that
# stays over the slew limit after the swaps above changes to the smallest
# stronger SLVT cell of its own function that brings every pin of the net
# under the limit, at most eco_slew_size_width times its width. A driver that
# no such cell mends keeps its cell, and repair buffers its net. A stronger
# cell adds no net, where a buffer adds one and splits another: on the front
# end's B0 round the 225 buffers of repair, with the cells around them, left
# 1,345 nets to route in its crossbar, and the route did not end clean. The
# cell grows in place and legalization below moves it alone; its own nets
# and those across it are routed again.
proc eco_net_slew { net { ports 0 } } {
  set worst 0.0
  set terminals [get_pins -quiet -of_objects $net]
  if { $ports } {
    lappend terminals {*}[get_ports -quiet -of_objects $net]
  }
  foreach pin $terminals {
    set slew [get_property $pin slew_max]
    if { [string is double -strict $slew] && $slew > $worst } {
      set worst $slew
    }
  }
  return $worst
}
# Whether an instance, with the width of another master, would overlap
# another cell (fillers are removed by then) or leave the row.
proc eco_fits_in_place { inst master bins bin } {
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [expr { $x1 + [$master getWidth] }]
  set y2 [$box yMax]
  set core [[ord::get_db_block] getCoreArea]
  if { $x2 > [$core xMax] } {
    return 0
  }
  foreach macro_box $::eco_macro_boxes {
    lassign $macro_box mx1 my1 mx2 my2
    if { $mx1 < $x2 && $mx2 > $x1 && $my1 < $y2 && $my2 > $y1 } {
      return 0
    }
  }
  for { set column [expr { $x1 / $bin }] } { $column <= $x2 / $bin } { incr column } {
    set key $column,[expr { $y1 / $bin }]
    if { ![dict exists $bins $key] } {
      continue
    }
    foreach other [dict get $bins $key] {
      if { $other == $inst } {
        continue
      }
      set other_box [$other getBBox]
      if { [$other_box xMin] < $x2 && [$other_box xMax] > $x1 && [$other_box yMin] < $y2 && [$other_box yMax] > $y1 } {
        return 0
      }
    }
  }
  return 1
}
if { !$mend && [info exists eco_slew_size] && $eco_slew_size } {
  set width_limit [expr { [info exists eco_slew_size_width] ? $eco_slew_size_width : 3.0 }]
  set size_ports [expr { [info exists eco_slew_size_ports] ? $eco_slew_size_ports : 1 }]
  set size_inputs [expr { [info exists eco_slew_size_inputs] ? $eco_slew_size_inputs : 1 }]
  # A sized net is routed again, so a level may ask for a margin under the
  # limit (eco_slew_size_margin, in ps).
  set size_target [expr { $eco_slew_limit - ([info exists eco_slew_size_margin] ? $eco_slew_size_margin : 0) }]
  # A level may size a cell only where its larger footprint fits into the
  # free sites beside it (eco_slew_size_in_place), so that legalization moves
  # no cell and the change stays within the cell's own row.
  set size_in_place [expr { [info exists eco_slew_size_in_place] && $eco_slew_size_in_place }]
  set place_bin 5000
  set place_bins [dict create]
  set ::eco_macro_boxes {}
  if { $size_in_place } {
    foreach placed [$block getInsts] {
      if { [[$placed getMaster] isBlock] } {
        set box [$placed getBBox]
        lappend ::eco_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      set box [$placed getBBox]
      for { set column [expr { [$box xMin] / $place_bin }] } { $column <= [$box xMax] / $place_bin } { incr column } {
        dict lappend place_bins $column,[expr { [$box yMin] / $place_bin }] $placed
      }
    }
  }
  set size_clock_nets [dict create]
  foreach net [sta::find_all_clk_nets] {
    dict set size_clock_nets [$net getName] 1
  }
  set size_report $::env(REPORTS_DIR)/6_0_eco_slew_size.rpt
  sta::redirect_file_begin $size_report
  report_check_types -max_slew -violators
  sta::redirect_file_end
  set stream [open $size_report]
  set size_nets [dict create]
  foreach line [split [read $stream] \n] {
    if { [regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name] } {
      # An output port's net is named by the port (unless eco_slew_size_ports
      # is 0).
      set pin [get_pins -quiet $pin_name]
      if { $pin != "" } {
        set net [get_nets -of_objects $pin]
        dict set size_nets [get_full_name $net] $net
      } elseif { $size_ports && [get_ports -quiet $pin_name] != "" } {
        set net [get_nets -quiet [get_full_name [get_ports $pin_name]]]
        if { $net != "" } {
          dict set size_nets [get_full_name $net] $net
        }
      }
    }
  }
  close $stream
  set sized 0
  set unsized 0
  dict for { net_name net } $size_nets {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 || [get_cells -quiet -of_objects $driver] == ""
         || [dict exists $size_clock_nets $net_name] } {
      incr unsized
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [$inst getMaster]
    # A clock sink keeps its cell: a larger one moves its clock pin, and the
    # clock nets are frozen.
    set on_clock 0
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && [dict exists $size_clock_nets [[$iterm getNet] getName]] } {
        set on_clock 1
      }
    }
    if { $on_clock || [$inst isDoNotTouch] || [$master isBlock]
         || ![regexp {^(.+?)x\d+(p\d+)?f?_ASAP7_75t_(SL|L|R)$} [$master getName] -> family] } {
      incr unsized
      continue
    }
    set terms [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
    set candidates {}
    foreach lib [[ord::get_db] getLibs] {
      foreach other [$lib getMasters] {
        set name [$other getName]
        if { ![regexp "^${family}x\\d+(p\\d+)?f?_ASAP7_75t_SL\$" $name]
             || [$other getWidth] <= [$master getWidth]
             || [$other getWidth] > $width_limit * [$master getWidth]
             || [lsort [lmap mterm [$other getMTerms] { $mterm getName }]] != $terms } {
          continue
        }
        set banned 0
        foreach pattern $::env(DONT_USE_CELLS) {
          set banned [expr { $banned || [string match $pattern $name] }]
        }
        if { !$banned } {
          lappend candidates [list [$other getWidth] $name $other]
        }
      }
    }
    # A stronger cell loads its own inputs more: a candidate must keep each
    # input net under the limit, or no worse than it was (unless
    # eco_slew_size_inputs is 0).
    set input_nets {}
    foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      set input_net [get_nets -quiet -of_objects $input]
      if { $input_net != "" && $size_inputs } {
        lappend input_nets $input_net [expr { max($eco_slew_limit, [eco_net_slew $input_net]) }]
      }
    }
    # The smallest candidate that meets the target wins; failing that, the
    # smallest that meets the limit.
    set fixed 0
    set fallback ""
    foreach candidate [lsort -integer -index 0 [lsort -index 1 $candidates]] {
      if { $size_in_place && ![eco_fits_in_place $inst [lindex $candidate 2] $place_bins $place_bin] } {
        continue
      }
      if { ![$inst swapMaster [lindex $candidate 2]] } {
        continue
      }
      set slew [eco_net_slew $net $size_ports]
      if { $slew > $eco_slew_limit } {
        continue
      }
      set inputs_kept 1
      foreach { input_net bound } $input_nets {
        set inputs_kept [expr { $inputs_kept && [eco_net_slew $input_net] <= $bound }]
      }
      if { !$inputs_kept } {
        continue
      }
      if { $slew <= $size_target } {
        set fixed 1
        break
      }
      if { $fallback == "" } {
        set fallback [lindex $candidate 2]
      }
    }
    if { !$fixed && $fallback != "" } {
      $inst swapMaster $fallback
      set fixed 1
    }
    if { $fixed && $size_in_place } {
      set box [$inst getBBox]
      for { set column [expr { [$box xMin] / $place_bin }] } { $column <= [$box xMax] / $place_bin } { incr column } {
        dict lappend place_bins $column,[expr { [$box yMin] / $place_bin }] $inst
      }
    }
    if { $fixed } {
      incr sized
    } else {
      $inst swapMaster $master
      incr unsized
    }
  }
  utl::info FLW 1003 "$sized drivers of nets over the slew limit sized up, $unsized left to repair."
}

# SETUP BY THRESHOLD VOLTAGE
# Where a level asks for it (eco_setup_vt_margin, in ps), the cells that
# drive the nets of every path under that setup slack change to SLVT, worst
# paths first, pass by pass until none is left or no cell can change. A swap
# keeps the footprint and pins, so it routes nothing again; it comes before
# the global router's session for the reason above. The flow's don't-use
# list and the clock nets are kept.
if { !$mend && [info exists eco_setup_vt_margin] } {
  set setup_clock_nets [dict create]
  foreach net [sta::find_all_clk_nets] {
    dict set setup_clock_nets [$net getName] 1
  }
  set setup_swaps 0
  for { set pass 1 } { $pass <= 20 } { incr pass } {
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $eco_setup_vt_margin]
    set swaps 0
    foreach end $ends {
      foreach pin [[$end path] pins] {
        if { [get_property $pin direction] != "output" || [get_cells -quiet -of_objects $pin] == "" } {
          continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set iterm [sta::sta_to_db_pin $pin]
        # An output port on the path (scan_out[49] on the top) has no cell pin.
        if { $iterm == "NULL" } {
          continue
        }
        if { [$iterm getNet] == "NULL" || [dict exists $setup_clock_nets [[$iterm getNet] getName]]
             || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem] } {
          continue
        }
        set banned 0
        foreach pattern $::env(DONT_USE_CELLS) {
          set banned [expr { $banned || [string match $pattern ${stem}SL] }]
        }
        set master [[ord::get_db] findMaster ${stem}SL]
        if { $master != "NULL" && !$banned && ![$inst isDoNotTouch] && [$inst swapMaster $master] } {
          incr swaps
        }
      }
    }
    incr setup_swaps $swaps
    utl::info FLW 1001 [format "Setup pass %d: %d paths under %.1f ps, %d cells changed to SLVT." $pass \
      [llength $ends] $eco_setup_vt_margin $swaps]
    if { $swaps == 0 } {
      break
    }
  }
  utl::info FLW 1002 "$setup_swaps cells on slow paths changed to SLVT."
}

# A ROUND WITHOUT REPAIR
# With eco_repair 0 the hold buffers at loads go in here, before the global
# router's session, as the threshold-voltage swaps do; the session then
# learns of every net whose pins changed (below).
# HOLD BUFFERS AT THE LOADS THAT REPAIR LEAVES
# Repair leaves an endpoint under the hold margin where it adds no buffer
# (RSZ-0064): a first run of the top's second round left 27 partition
# scan_in pins up to 33.4 ps short, each on a net from an input port, with
# no buffer added. Where the level names a buffer (eco_hold_buffer, with
# eco_hold_step ps of delay each at the fast corner, a low estimate), each
# endpoint under the margin whose setup slack is at least 100 ps or which
# has no setup check gets buffers in front of it, next to its pin, in up to
# three passes. A level may give these buffers a margin of their own
# (eco_hold_pin_margin) and limit them to the pins that match eco_hold_pins.
# A level may instead give a file of pins with the hold slack in ps that
# another timing read at each (eco_hold_pin_file: lines 'PIN SLACK', as the
# flat-timing check writes them), where the round's own timing does not see
# the miss: a partition's timing view gives each output one clock-to-output
# arc, its latest, so paths from a partition read hold too well at the top.
# Each pin of the level in the file under the pin margin gets buffers for
# that slack, once; pins inside the partitions are left out.
if { [info exists eco_hold_pin_file] } {
  if { [info exists eco_hold_pins] } {
    utl::error FLW 1014 "eco_hold_pin_file and eco_hold_pins exclude each other."
  }
  set hold_file_pins [dict create]
  set stream [open $eco_hold_pin_file]
  foreach line [split [read $stream] \n] {
    if { [string trim $line] eq "" } {
      continue
    }
    if { ![regexp {^(\S+)\s+(-?[\d.]+)$} [string trim $line] -> pin_name slack] } {
      utl::error FLW 1015 "$eco_hold_pin_file: unread line '$line'."
    }
    set pin [get_pins -quiet $pin_name]
    if { [llength $pin] != 1 } {
      continue
    }
    set pin_name [get_full_name $pin]
    if { ![dict exists $hold_file_pins $pin_name] || $slack < [dict get $hold_file_pins $pin_name] } {
      dict set hold_file_pins $pin_name $slack
    }
  }
  close $stream
  utl::info FLW 1016 "[dict size $hold_file_pins] pins of the level in $eco_hold_pin_file."
  set eco_hold_pins [dict keys $hold_file_pins]
}
set hold_load_step {
if { [info exists eco_hold_buffer] } {
  set hold_pin_margin [expr { [info exists eco_hold_pin_margin] ? $eco_hold_pin_margin : $eco_hold_margin }]
  set hold_report $::env(REPORTS_DIR)/6_0_eco_hold_left.rpt
  set hold_buffers 0
  for { set pass 1 } { $pass <= 3 } { incr pass } {
    sta::redirect_file_begin $hold_report
    report_checks -path_delay min -group_path_count 1000 -endpoint_path_count 1 -format end \
      -slack_max $hold_pin_margin
    sta::redirect_file_end
    set stream [open $hold_report]
    set short {}
    foreach line [split [read $stream] \n] {
      if { [regexp {^\s*(\S+/\S+)\s+(?:\(\S+\)\s+)?-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+)} $line -> pin_name slack] } {
        lappend short $pin_name $slack
      }
    }
    close $stream
    # Named pins are read one by one, since the report holds only the worst
    # endpoints of each group.
    # A level may give each named pin a number of buffers of its own
    # (eco_hold_pin_buffers), where its own timing does not see the miss
    # that sign-off reads, as at input ports, whose budgets sign-off takes
    # from the clock at the port registers.
    if { [info exists eco_hold_pins] } {
      set short {}
      foreach pattern $eco_hold_pins {
        foreach pin [get_pins -quiet $pattern] {
          set slack [get_property $pin slack_min]
          if { [info exists hold_file_pins] } {
            set slack [dict get $hold_file_pins [get_full_name $pin]]
            if { $pass == 1 && $slack < $hold_pin_margin } {
              lappend short [get_full_name $pin] $slack
            }
          } elseif { [info exists eco_hold_pin_buffers] } {
            if { $pass == 1 } {
              lappend short [get_full_name $pin] [expr { $hold_pin_margin - $eco_hold_pin_buffers * $eco_hold_step }]
            }
          } elseif { [string is double -strict $slack] && $slack < $hold_pin_margin } {
            lappend short [get_full_name $pin] $slack
          }
        }
      }
    }
    set added 0
    foreach { pin_name slack } $short {
      set pin [get_pins -quiet $pin_name]
      if { $pin == "" || [get_property $pin direction] != "input" } {
        continue
      }
      if { [info exists eco_hold_pins] } {
        set listed 0
        foreach pattern $eco_hold_pins {
          foreach named [get_pins -quiet $pattern] {
            set listed [expr { $listed || [get_full_name $named] == [get_full_name $pin] }]
          }
        }
        if { !$listed } {
          continue
        }
      }
      set setup [get_property $pin slack_max]
      if { [string is double -strict $setup] && $setup < 100 } {
        if { $pass == 1 } {
          utl::info FLW 1017 [format "%s: hold %.1f ps, setup %.1f ps, no buffer." $pin_name $slack $setup]
        }
        continue
      }
      set count [expr { int(ceil(($hold_pin_margin - $slack) / $eco_hold_step)) }]
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
      for { set index 0 } { $index < $count } { incr index } {
        insert_buffer -buffer_cell $eco_hold_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers
        incr hold_buffers
        incr added
      }
      utl::info FLW 968 [format "%s: hold %.1f ps, %d buffers (pass %d)." $pin_name $slack $count $pass]
    }
    if { $added == 0 } {
      break
    }
  }
  utl::info FLW 962 "$hold_buffers hold buffers at loads that repair left short."
}
}
if { !$mend && [info exists eco_repair] && !$eco_repair } {
  eval $hold_load_step
}

# CLOCK WIRES KEPT FROM THE GLOBAL ROUTER
# In an incremental session the global router destroys the wires of every
# net on a cell whose master changes, even where only its threshold voltage
# does: the slice's second B0 round lost the wires of the clock nets of two
# flops that it swapped to SLVT in place, and routed them again. Unless the
# round routes every wire again, each clock net's wire is taken off its net
# for the session and put back after it wherever no pin of the net changed.
set kept_clock_wires [dict create]
if { $mend || ![info exists eco_reroute_all] || !$eco_reroute_all } {
  foreach net [sta::find_all_clk_nets] {
    set wire [$net getWire]
    if { ![$net isSpecial] && $wire != "NULL" } {
      dict set kept_clock_wires [$net getName] [list $wire [eco_terminals $net]]
      $wire detach
    }
  }
}

if { !$global_all } {
  global_route -start_incremental
}
if { !$mend && [info exists eco_repair] && !$eco_repair } {
  set marked 0
  foreach net [$block getNets] {
    set name [$net getName]
    if { [$net isSpecial] || [llength [$net getITerms]] == 0
         || ([dict exists $wired $name] && [eco_terminals $net] == [dict get $wired $name]) } {
      continue
    }
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
    incr marked
  }
  utl::info FLW 900 "$marked nets whose pins changed before the session marked for the global router."
}

# A mending pass changes no cell.
if { !$mend } {

# EDITS OF THE LEVEL
# A level may name a script of its own edits (eco_edit_script), which runs
# before every other change.
if { [info exists eco_edit_script] } {
  source $eco_edit_script
}

# OUTPUT PORT BUFFERS
# Each matching output that is driven by anything but a buffer gets a buffer
# of its own, put down at the core edge next to the pin for legalization.
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster $eco_port_buffer]
set ports 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] != "OUTPUT" || ![string match $eco_buffered_ports [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if { $driver != "NULL" && [string match "BUF*" [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master "eco_port_buffer_$ports"]
  set port_net [odb::dbNet_create $block "eco_port_net_$ports"]
  $bterm disconnect
  $bterm connect $port_net
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $net
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $port_net
    }
  }
  lassign [$bterm getFirstPinLocation] - x y
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr ports
}
utl::info FLW 974 "Buffered $ports output ports."

# INPUT PORT BUFFERS
# Where the level names inputs (eco_buffered_inputs), each that drives
# anything but one buffer gets a buffer of its own at the pin, which drives
# every old load. The top's second round joined moved scan_in ports straight
# to their partition pins, and sign-off wants a buffer at every port.
if { [info exists eco_buffered_inputs] } {
  set inputs 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] != "INPUT" || ![string match $eco_buffered_inputs [$bterm getName]] } {
      continue
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if { [llength $loads] == 1 && [string match "BUF*" [[[[lindex $loads 0] getInst] getMaster] getName]] } {
      continue
    }
    set buffer [odb::dbInst_create $block $buffer_master "eco_input_buffer_$inputs"]
    set load_net [odb::dbNet_create $block "eco_input_net_$inputs"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $load_net
    }
    foreach iterm [$buffer getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $net
      } elseif { [$iterm isOutputSignal] } {
        $iterm connect $load_net
      }
    }
    lassign [$bterm getFirstPinLocation] - x y
    set x [expr { min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth]) }]
    set y [expr { min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight]) }]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr inputs
  }
  utl::info FLW 948 "Buffered $inputs input ports."
}

# LONG CLOCK NETS
if { [info exists eco_clock_slew] } {
  source $::env(FLOW_LIB)/clock.tcl
  clock_split_slow_nets $eco_clock_slew
}

# CLOCK SINKS MOVED TO A NEARER LEAF
# Each register that a level names (eco_clock_moves) leaves the clock net on
# its CLK pin for the net of the same tree level (the same name but for the
# index) whose driver is the nearest to it. The tree builder left such
# registers tens of microns from the rest of their leaf.
# A level may instead give a distance (eco_clock_far_sinks, in um): every
# register whose CLK pin on a clock leaf (clknet_leaf_*) lies farther than
# that from the leaf's driver, where a leaf of the same tree level has a
# nearer driver, moves as if it were named. On the front end such a register
# stood 76 um from its leaf's driver, where no other register stood more than
# 45 um from its own, and sign-off read 62.9 ps at its clock pin at TT,
# against 60 ps.
if { [info exists eco_clock_far_sinks] } {
  set far_limit [ord::microns_to_dbu $eco_clock_far_sinks]
  set leaf_drivers {}
  foreach net [$block getNets] {
    if { [$net getSigType] == "CLOCK" && [string match clknet_leaf_* [$net getName]] } {
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          lappend leaf_drivers $net $iterm
        }
      }
    }
  }
  set far_sinks {}
  foreach { net driver } $leaf_drivers {
    lassign [$driver getAvgXY] - driver_x driver_y
    set family [regsub {_[0-9]+_} [$net getName] {_*_}]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] != "CLK" } {
        continue
      }
      lassign [$iterm getAvgXY] - x y
      set distance [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
      if { $distance <= $far_limit } {
        continue
      }
      set nearer 0
      foreach { other other_driver } $leaf_drivers {
        if { $other != $net && [string match $family [$other getName]] } {
          lassign [$other_driver getAvgXY] - other_x other_y
          set nearer [expr { $nearer || abs($other_x - $x) + abs($other_y - $y) < $distance }]
        }
      }
      if { $nearer } {
        lappend far_sinks [[$iterm getInst] getName]
        utl::info FLW 1018 [format "%s: clock pin %.1f um from the driver of %s." [[$iterm getInst] getName] \
          [ord::dbu_to_microns $distance] [$net getName]]
      }
    }
  }
  set eco_clock_moves [concat [expr { [info exists eco_clock_moves] ? $eco_clock_moves : {} }] $far_sinks]
}
if { [info exists eco_clock_moves] } {
  foreach name $eco_clock_moves {
    set inst [$block findInst $name]
    if { $inst == "NULL" || [$inst findITerm CLK] == "NULL" || [[$inst findITerm CLK] getNet] == "NULL" } {
      utl::error FLW 918 "No clocked register $name to move to a nearer leaf."
    }
    set clk [$inst findITerm CLK]
    set old_net [$clk getNet]
    set family [regsub {_[0-9]+_} [$old_net getName] {_*_}]
    lassign [$clk getAvgXY] - x y
    set best ""
    set best_distance 0
    foreach net [$block getNets] {
      if { [$net getSigType] != "CLOCK" || ![string match $family [$net getName]] } {
        continue
      }
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          lassign [$iterm getAvgXY] - driver_x driver_y
          set distance [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
          if { $best == "" || $distance < $best_distance } {
            set best $net
            set best_distance $distance
          }
        }
      }
    }
    if { $best == "" || $best == $old_net } {
      utl::error FLW 918 "No nearer net of $family for $name."
    }
    $clk disconnect
    $clk connect $best
    utl::info FLW 919 [format "%s: clock pin moved from %s to %s, whose driver is %.1f um away." $name \
      [$old_net getName] [$best getName] [ord::dbu_to_microns $best_distance]]
  }
}

# CLOCK BUFFERS PULLED TOWARD THEIR DRIVER
# Each clock buffer that a level names (eco_clock_pull) moves to the middle
# between the driver of its input net and the centre of its own sinks, so
# that the net into it, whose far end is too slow, and the net out of it
# share the distance. Legalization below places it.
# A level may instead give a slew (eco_clock_pull_slew, in ps): every clock
# buffer whose input reads more than that at the slow corner is pulled as if
# it were named. The front end's first round splits long clock nets with a
# buffer at the centre of the sinks that it takes over, and one such input
# read 83.3 ps at SS, against the 80 ps of the clock-slew check.
if { [info exists eco_clock_pull_slew] } {
  set pulled_by_slew {}
  foreach net [sta::find_all_clk_nets] {
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if { [regexp {^(BUF|INV)} [get_property $cell ref_name]]
           && [get_property $pin slew_max] > $eco_clock_pull_slew } {
        lappend pulled_by_slew [get_full_name $cell]
        utl::info FLW 1019 [format "%s: clock input at %.1f ps." [get_full_name $pin] [get_property $pin slew_max]]
      }
    }
  }
  set eco_clock_pull [concat [expr { [info exists eco_clock_pull] ? $eco_clock_pull : {} }] $pulled_by_slew]
}
if { [info exists eco_clock_pull] } {
  foreach name $eco_clock_pull {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      utl::error FLW 916 "No clock buffer $name to pull."
    }
    set driver_xy {}
    set sink_x 0.0
    set sink_y 0.0
    set sinks 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] } {
        continue
      }
      if { [$iterm isInputSignal] } {
        foreach other [$net getITerms] {
          if { [$other isOutputSignal] } {
            set driver_xy [lrange [$other getAvgXY] 1 2]
          }
        }
      } elseif { [$iterm isOutputSignal] } {
        foreach other [$net getITerms] {
          if { [$other isInputSignal] } {
            lassign [$other getAvgXY] - x y
            set sink_x [expr { $sink_x + $x }]
            set sink_y [expr { $sink_y + $y }]
            incr sinks
          }
        }
      }
    }
    if { [llength $driver_xy] != 2 || $sinks == 0 } {
      utl::error FLW 916 "Clock buffer $name has no driver or no sinks."
    }
    set master [$inst getMaster]
    set x [expr { int(([lindex $driver_xy 0] + $sink_x / $sinks) / 2) - [$master getWidth] / 2 }]
    set y [expr { int(([lindex $driver_xy 1] + $sink_y / $sinks) / 2) - [$master getHeight] / 2 }]
    lassign [$inst getLocation] old_x old_y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    utl::info FLW 917 [format "Clock buffer %s pulled from (%.2f, %.2f) to (%.2f, %.2f) um." $name \
      [ord::dbu_to_microns $old_x] [ord::dbu_to_microns $old_y] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}

# LONG DATA WIRES
# A net whose driver switches in under half the slew limit while its far
# loads are over the limit is held back by its wire, which no driver size
# mends, and repair estimates its wire too short to buffer. Where the level
# names a repeater, each such net gets one halfway between its driver and
# the far loads, and the repeater drives those loads.
if { [info exists eco_wire_repeater] } {
  set slew_report $::env(REPORTS_DIR)/6_0_eco_wire_slew.rpt
  sta::redirect_file_begin $slew_report
  report_check_types -max_slew -violators
  sta::redirect_file_end
  set stream [open $slew_report]
  set far_loads [dict create]
  foreach line [split [read $stream] \n] {
    if { [regexp {^\s*(\S+)\s+([\d.]+)\s+([\d.]+)\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name limit slew]
         && [get_property [get_pins $pin_name] direction] == "input" } {
      dict lappend far_loads [get_full_name [get_nets -of_objects [get_pins $pin_name]]] [list $pin_name $limit $slew]
    }
  }
  close $stream
  set repeaters 0
  dict for { net_name loads } $far_loads {
    set net [get_nets -of_objects [get_pins [lindex $loads 0 0]]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set limit [tcl::mathfunc::min {*}[lmap load $loads { lindex $load 1 }]]
    set load_slew [tcl::mathfunc::max {*}[lmap load $loads { lindex $load 2 }]]
    set driver_slew [get_property $driver slew_max]
    if { [llength $driver] != 1 || $driver_slew >= $limit / 2 } {
      continue
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] - x y
    set load_x 0
    set load_y 0
    set pins {}
    foreach load $loads {
      set pin [get_pins [lindex $load 0]]
      lappend pins $pin
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] - pin_x pin_y
      set load_x [expr { $load_x + $pin_x / double([llength $loads]) }]
      set load_y [expr { $load_y + $pin_y / double([llength $loads]) }]
    }
    set location [list [ord::dbu_to_microns [expr { round(($x + $load_x) / 2) }]] \
      [ord::dbu_to_microns [expr { round(($y + $load_y) / 2) }]]]
    insert_buffer -buffer_cell $eco_wire_repeater -net $net -load_pins $pins -location $location \
      -buffer_name eco_wire_repeater_$repeaters -net_name eco_wire_net_$repeaters
    set repeater [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] \
      -filter "direction == output"]]
    utl::info FLW 980 [format "%s: driver %.1f ps, %d loads up to %.1f ps, repeater %s at (%.2f, %.2f)." \
      $net_name $driver_slew [llength $pins] $load_slew [get_full_name $repeater] {*}$location]
    incr repeaters
  }
  utl::info FLW 981 "$repeaters long data wires got a repeater."
}

# LONG HOPS ROUND THE HARD BLOCKS
# Where the level names a repeater (eco_hop_repeater), every hop longer than
# eco_hop_limit um round the hard blocks gets repeaters at most eco_hop_step
# um apart (hops.tcl).
if { [info exists eco_hop_repeater] } {
  source $::env(FLOW_LIB)/hops.tcl
  hop_repeat $eco_hop_repeater $eco_hop_limit $eco_hop_step $eco_hop_grid eco_hop
}

# SLEW, SETUP AND HOLD
# New nets have no parasitics until they are routed, and repair estimates
# them without wires. The clock leaves are rerouted after repair, so their
# change is covered by the setup margin.
# A level may leave repair out (eco_repair 0), where its round changes only
# threshold voltages before the session.
# In an incremental global-routing session, setup repair removes no buffer:
# on the front end's second round it stopped with GRT-0703 (no route segment
# at a pin position) in the pass that removed its first buffer, the one move
# that joins two routed nets into one, and the same round with the whole
# level routed globally again removed 76 buffers without an error.
# A level may keep every buffer in a whole-level round too (eco_keep_buffers
# 1): in the top's first round of the fifth make signoff, setup repair's
# first move removed the repeater that the long-data-wire step had just put
# on a 161 um wire, and kept it (-6.4 to -40.4 ps in repair's own timing).
set keep_buffers [expr { !$global_all || ([info exists eco_keep_buffers] && $eco_keep_buffers) }]
if { ![info exists eco_repair] || $eco_repair } {
  repair_design -slew_margin $eco_slew_margin -verbose
  repair_timing -setup -setup_margin $eco_setup_margin -verbose {*}[expr { $keep_buffers ? {-skip_buffer_removal} : {} }]
  repair_timing -hold -hold_margin $eco_hold_margin -verbose
}

# HOLD BUFFERS AT THE LOADS THAT REPAIR LEAVES (above)
if { ![info exists eco_repair] || $eco_repair } {
  eval $hold_load_step
}

# LEGALIZATION OF NEW AND RESIZED CELLS
# Unchanged cells are locked, so that only the new and resized cells move,
# and so are cells that changed only their threshold voltage in place: they
# keep their footprint and pins, so their nets keep their wires. Unlocked,
# the slice's second B0 round saw its 12 SLVT drivers, flops among them,
# moved by legalization and their nets, two clock nets among them, routed
# again.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] != "PLACED" || ![dict exists $before $name] } {
    continue
  }
  set old_master [lindex [dict get $before $name] 0]
  set new_master [[$inst getMaster] getName]
  if { [lrange [dict get $before $name] 1 2] == [$inst getLocation]
       && ($old_master == $new_master || [eco_same_pins $old_master $new_master]) } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

}

# TOUCHED INSTANCES AND NETS
# A cell that only changed its threshold voltage keeps its place and its
# pins, so its nets keep their wires.
set after [eco_instances]
set added 0
set resized 0
set swapped 0
set moved 0
set changed_insts {}
set touched_nets [dict create]
dict for { name state } $after {
  if { ![dict exists $before $name] } {
    incr added
  } elseif { [lindex [dict get $before $name] 0] != [lindex $state 0] } {
    if { [lrange [dict get $before $name] 1 end] == [lrange $state 1 end]
         && [eco_same_pins [lindex [dict get $before $name] 0] [lindex $state 0]] } {
      incr swapped
      continue
    }
    incr resized
  } elseif { [dict get $before $name] != $state } {
    incr moved
  } else {
    continue
  }
  lappend changed_insts [$block findInst $name]
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched_nets [$net getName] 1
    }
  }
}
set removed 0
dict for { name state } $before {
  if { ![dict exists $after $name] } {
    incr removed
  }
}
dict for { name terminals } $wired {
  set net [$block findNet $name]
  if { $net == "NULL" || [eco_terminals $net] != $terminals } {
    dict set touched_nets $name 1
  }
}
dict for { name - } $mend_nets {
  dict set touched_nets $name 1
}
set destroyed 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 975 [format "Instances: %d added, %d resized, %d changed in threshold voltage only, %d moved,\
 %d removed, of %d without fillers. Wires of %d nets destroyed." $added $resized $swapped $moved $removed \
  [dict size $before] $destroyed]

# INCREMENTAL ROUTING
# The shapes of a wire: its segments and vias, and the patches that the
# router left as rectangles relative to the point before them.
proc eco_wire_shapes { wire } {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        lappend shapes [list via $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set patches {}
  for { set index 0 } { $index < [$wire length] } { incr index } {
    if { ([$wire getOpcode $index] & 31) == 14 } {
      lappend patches [lmap offset {0 1 2 3} { $wire getData [expr { $index + $offset }] }]
    }
  }
  if { [llength $patches] } {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
      if { $opcode == $odb::dbWireDecoder_RECT } {
        lassign [$decoder getPoint] x y
        lassign [lindex $patches 0] x1 y1 x2 y2
        set patches [lrange $patches 1 end]
        lappend shapes [list box [$decoder getLayer] [expr { $x + $x1 }] [expr { $y + $y1 }] \
          [expr { $x + $x2 }] [expr { $y + $y2 }]]
      }
    }
  }
  return $shapes
}

# A mending pass routes only its own nets again, whatever the round did.
set reroute_all [expr { !$mend && [info exists eco_reroute_all] && $eco_reroute_all }]
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}

# NEIGHBOURS IN THE WAY OF NEW PINS
# A wire that stays is fixed for the router. Untouched signal wires on M1, V1
# and M2 across a new, resized or moved cell would then block the access to
# its pins, so those nets are routed again as well. Clock nets never are.
set tech [ord::get_db_tech]
set bin 5000
set cell_bins [dict create]
set near_boxes $mend_boxes
foreach inst $changed_insts {
  set box [$inst getBBox]
  lappend near_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach box $near_boxes {
  lassign $box box_x1 box_y1 box_x2 box_y2
  for { set column [expr { $box_x1 / $bin }] } { $column <= $box_x2 / $bin } { incr column } {
    for { set row [expr { $box_y1 / $bin }] } { $row <= $box_y2 / $bin } { incr row } {
      dict lappend cell_bins $column,$row $box
    }
  }
}
set wire_shapes [dict create]
set neighbours 0
foreach net [$block getNets] {
  if { $reroute_all || [$net isSpecial] || [$net getWire] == "NULL" } {
    continue
  }
  set shapes [eco_wire_shapes [$net getWire]]
  dict set wire_shapes [$net getName] $shapes
  if { [dict exists $clock_nets [$net getName]] } {
    continue
  }
  set crossing 0
  foreach shape $shapes {
    if { [lindex $shape 0] == "via" } {
      lassign $shape - via x1 y1
      set x2 $x1
      set y2 $y1
      set level [[$via getBottomLayer] getRoutingLevel]
    } else {
      lassign $shape - layer x1 y1 x2 y2
      set level [$layer getRoutingLevel]
      if { $level == 0 } {
        set level [[$layer getLowerLayer] getRoutingLevel]
      }
    }
    if { $level > 2 && !$mend } {
      continue
    }
    for { set column [expr { $x1 / $bin }] } { !$crossing && $column <= $x2 / $bin } { incr column } {
      for { set row [expr { $y1 / $bin }] } { !$crossing && $row <= $y2 / $bin } { incr row } {
        foreach cell [expr { [dict exists $cell_bins $column,$row] ? [dict get $cell_bins $column,$row] : {} }] {
          lassign $cell cell_x1 cell_y1 cell_x2 cell_y2
          if { $x1 <= $cell_x2 && $x2 >= $cell_x1 && $y1 <= $cell_y2 && $y2 >= $cell_y1 } {
            set crossing 1
            break
          }
        }
      }
    }
    if { $crossing } {
      break
    }
  }
  if { $crossing } {
    odb::dbWire_destroy [$net getWire]
    dict unset wire_shapes [$net getName]
    incr neighbours
  }
}
if { !$reroute_all } {
  utl::info FLW 983 "Wires of $neighbours untouched signal nets across changed cells destroyed, to give the router\
 their pins."
}

if { $global_all } {
  # The global router leaves out a net that has a wire, so every signal
  # wire goes first.
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      $net clearGuides
    }
  }
  global_route -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt -congestion_iterations 30 -verbose
} else {
  global_route -end_incremental
}
set kept_clocks 0
set released_clocks {}
dict for { name entry } $kept_clock_wires {
  lassign $entry wire terminals
  set net [$block findNet $name]
  set same [expr { $net != "NULL" && [eco_terminals $net] == $terminals }]
  if { $same } {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![dict exists $before [$inst getName]] } {
        set same 0
        break
      }
      lassign [dict get $before [$inst getName]] old_master x y orient
      set new_master [[$inst getMaster] getName]
      if { [list $x $y] != [$inst getLocation] || $orient != [$inst getOrient]
           || ($old_master != $new_master && ![eco_same_pins $old_master $new_master]) } {
        set same 0
        break
      }
    }
  }
  if { $same } {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
    if { [info exists wire_shapes] } {
      dict set wire_shapes $name [eco_wire_shapes $wire]
    }
    incr kept_clocks
  } else {
    odb::dbWire_destroy $wire
    lappend released_clocks $name
  }
}
if { [dict size $kept_clock_wires] > 0 } {
  utl::info FLW 910 "Clock wires: $kept_clocks kept through the global route, [llength $released_clocks] to route\
 again for pins that changed: [join $released_clocks {, }]."
}
set unguided 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] == "NULL" && [llength [$net getGuides]] == 0
       && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unguided
  }
}
if { $unguided > 0 } {
  utl::error FLW 976 "$unguided nets have neither wires nor guides."
}

# SRAM CLOCK LEAVES
# The global router gives leaf clock nets the signal layers, and these long
# leaves are too resistive on M3. Each leaf over the limit gets guides of its
# own: a via stack at the driver, a run up the pin channel on the leaf layer,
# and a stub on the pin layer into the macro pin. The channel column lies one
# gcell outside the macro edge that holds the pin.
set gcells [$block getGCellGrid]
set grid_x [$gcells getGridX]
set grid_y [$gcells getGridY]
proc eco_gcell { lines coordinate } {
  set index 0
  while { $index + 1 < [llength $lines] && [lindex $lines [expr { $index + 1 }]] <= $coordinate } {
    incr index
  }
  return $index
}
proc eco_guide { net layer via_layer column_low row_low column_high row_high } {
  global grid_x grid_y block
  set die [$block getDieArea]
  set box [odb::new_Rect [lindex $grid_x $column_low] [lindex $grid_y $row_low] \
    [expr { $column_high + 1 < [llength $grid_x] ? [lindex $grid_x [expr { $column_high + 1 }]] : [$die xMax] }] \
    [expr { $row_high + 1 < [llength $grid_y] ? [lindex $grid_y [expr { $row_high + 1 }]] : [$die yMax] }]]
  odb::dbGuide_create $net $layer $via_layer $box 0
}

set tech [ord::get_db_tech]
set leaf_layer [$tech findLayer $eco_leaf_layer]
foreach { net sink } $slow_leaves {
  set pin_layer [[lindex [[lindex [[$sink getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  lassign [$sink getAvgXY] - pin_x pin_y
  lassign [[$net getFirstOutput] getAvgXY] - driver_x driver_y
  set macro [[$sink getInst] getBBox]
  set step [lindex $grid_x 1]
  if { abs($pin_x - [$macro xMin]) < abs($pin_x - [$macro xMax]) } {
    set channel_x [expr { [$macro xMin] - $step }]
  } else {
    set channel_x [expr { [$macro xMax] + $step }]
  }
  set column [eco_gcell $grid_x $channel_x]
  set driver_column [eco_gcell $grid_x $driver_x]
  set driver_row [eco_gcell $grid_y $driver_y]
  set pin_column [eco_gcell $grid_x $pin_x]
  set pin_row [eco_gcell $grid_y $pin_y]

  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set below [$tech findRoutingLayer 1]
  while { [$below getRoutingLevel] < [$leaf_layer getRoutingLevel] } {
    set above [$tech findRoutingLayer [expr { [$below getRoutingLevel] + 1 }]]
    eco_guide $net $below $above $driver_column $driver_row $driver_column $driver_row
    if { $above == $pin_layer } {
      eco_guide $net $above $above [expr { min($driver_column, $column) }] $driver_row \
        [expr { max($driver_column, $column) }] $driver_row
    }
    set below $above
  }
  eco_guide $net $leaf_layer $leaf_layer $column [expr { min($driver_row, $pin_row) }] \
    $column [expr { max($driver_row, $pin_row) }]
  eco_guide $net $pin_layer $leaf_layer $column $pin_row $column $pin_row
  eco_guide $net $pin_layer $pin_layer [expr { min($column, $pin_column) }] $pin_row \
    [expr { max($column, $pin_column) }] $pin_row
}
utl::info FLW 973 "Gave [expr { [llength $slow_leaves] / 2 }] clock leaves guides on $eco_leaf_layer."

# DETAILED ROUTING
# The router takes every wire that lies in one of its windows as its own,
# untouched nets and the clock tree included, and routes it again. On a
# search and repair pass it also stopped with DRT-1231 where an old wire
# bends on a gcell line inside a pin (the M2 D pin of SDFHx1) whose access
# point lies just across that line. Each wire that stays is therefore held:
# the net keeps its wire aside, without guides, until routing is done, and
# the router sees only its shapes. They go to a special net of their own
# with no pins, which costs the router far less memory than obstructions, but
# it skips the corner spacing rule against special nets, and a special net
# with the pins crashes it as it stores access points. A level may ask that
# shapes within 1 to 2 um of the guides of a net to route become routing
# obstructions instead, which keep that rule (see below). A level can still
# ask for every wire to be routed again on the guides that it has.
package require md5
proc eco_wire_digest { wire } {
  set data {}
  for { set index 0 } { $index < [$wire length] } { incr index } {
    lappend data [$wire getOpcode $index] [$wire getData $index]
  }
  return [md5::md5 -hex $data]
}

# Near shapes are held as obstructions unless a level sets
# eco_near_obstructions 0. Held on special nets alone, the slice's B0 round
# routed in 8 GB, but the router left 379 markers on its routed nets against
# the held wires (327 corner spacing, 42 end of line, 8 spacing, 2 shorts),
# which the check after the round found on the real wires.
set near_obstructions [expr { ![info exists eco_near_obstructions] || $eco_near_obstructions }]
set held [dict create]
if { $reroute_all } {
  set rerouted 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      if { [llength [$net getGuides]] == 0 } {
        utl::error FLW 977 "[$net getName] has a wire but no guides to route it again."
      }
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  utl::info FLW 978 "Wires of $rerouted more nets destroyed, to be routed again on their guides."
} else {
  set held_clocks 0
  set routed 0
  set routed_clocks 0
  set routed_nets [dict create]
  set route_bins [dict create]
  set route_bin 1000
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] == "NULL" } {
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        for { set column [expr { [$box xMin] / $route_bin - 1 }] } { $column <= [$box xMax] / $route_bin + 1 } \
            { incr column } {
          for { set row [expr { [$box yMin] / $route_bin - 1 }] } { $row <= [$box yMax] / $route_bin + 1 } { incr row } {
            dict set route_bins $column,$row 1
          }
        }
      }
    }
  }
  set obstructed 0
  set held_pins 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire == "NULL" } {
      if { [llength [$net getGuides]] > 0 } {
        incr routed
        incr routed_clocks [dict exists $clock_nets [$net getName]]
        dict set routed_nets [$net getName] 1
      }
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
    set obstructions {}
    set holder NULL
    foreach shape [dict get $wire_shapes [$net getName]] {
      if { [lindex $shape 0] == "via" } {
        lassign $shape - via x1 y1
        set x2 $x1
        set y2 $y1
      } else {
        lassign $shape - layer x1 y1 x2 y2
      }
      set near 0
      for { set column [expr { $x1 / $route_bin }] } { $near_obstructions && !$near && $column <= $x2 / $route_bin } \
          { incr column } {
        for { set row [expr { $y1 / $route_bin }] } { !$near && $row <= $y2 / $route_bin } { incr row } {
          set near [dict exists $route_bins $column,$row]
        }
      }
      if { $near && [lindex $shape 0] == "via" } {
        foreach box [$via getBoxes] {
          lappend obstructions [odb::dbObstruction_create $block [$box getTechLayer] [expr { $x1 + [$box xMin] }] \
            [expr { $y1 + [$box yMin] }] [expr { $x1 + [$box xMax] }] [expr { $y1 + [$box yMax] }]]
        }
      } elseif { $near } {
        set obstruction [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
        [$obstruction getBBox] setDesignRuleWidth [expr { min($x2 - $x1, $y2 - $y1) }]
        lappend obstructions $obstruction
      } else {
        if { $holder == "NULL" } {
          set holder [odb::dbNet_create $block "eco_held_[$net getId]"]
          $holder setSpecial
          set swire [odb::dbSWire_create $holder ROUTED]
        }
        if { [lindex $shape 0] == "via" } {
          odb::dbSBox_create $swire $via $x1 $y1 NONE
        } else {
          odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
        }
      }
    }
    # A held net has no guides, so the router leaves it out, and with it the
    # shapes of its port pins: the front end's third round and its mending
    # passes routed input port nets across their neighbours' pins, which the
    # check found as shorts between neighbouring port nets. The pins of each
    # held port net are obstructions.
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set obstruction [odb::dbObstruction_create $block [$box getTechLayer] [$box xMin] [$box yMin] \
            [$box xMax] [$box yMax]]
          [$obstruction getBBox] setDesignRuleWidth [expr { min([$box getDX], [$box getDY]) }]
          lappend obstructions $obstruction
          incr held_pins
        }
      }
    }
    incr obstructed [expr { [llength $obstructions] > 0 }]
    dict set held $net [list $wire [eco_wire_digest $wire] $guides $obstructions $holder]
    $wire detach
    if { [dict exists $clock_nets [$net getName]] } {
      incr held_clocks
    }
  }
  utl::info FLW 984 "[dict size $held] wires held, $held_clocks of them clock nets and $obstructed of them as obstructions near\
 the guides, $held_pins port pin shapes as obstructions, and $routed nets to route, $routed_clocks of them clock nets."
}
# Obstructions do not merge into one shape as the wires of a net do, so the
# router sees line ends where two pieces of a held wire meet and chases
# those markers to its last pass. The router's own check on the written
# database, after the round, judges the result on the real wires.
set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
set arguments [list -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/6_0_eco_maze.log -verbose 1]
# The router starts those passes once its markers stop falling after the 5th iteration (the 8th
# on the front end's first round, the 6th on the slice's B0 round). The front end's first round
# was killed in them at 48.7 GB on 6 threads and again at 49.0 GB on 4, and the slice's B0 round at
# 42 GB. So the route ends after the 5th, and the check after the round names any marker on a
# routed net. A round that routes every wire again holds nothing, so it runs every pass, as the
# stage before it did.
# A level may let the router run longer (eco_route_end_iter): on the front
# end's first B0 round its markers fell from 6,622 to 52 over the five
# iterations, still falling, at 27 GB, and mending passes on the nets that
# they named did not converge.
if { !$reroute_all } {
  lappend arguments -droute_end_iter [expr { [info exists eco_route_end_iter] ? $eco_route_end_iter : 5 }]
}

# In the incremental mode the memory grows with the router's threads, so the route runs on 4 at
# most. Routing every wire again took 13 GB on the front end's 12 threads, as its first route did.
# A level may set fewer (eco_route_threads).
set route_threads [expr { min([cpu_count], $::env(NUM_CORES), $reroute_all ? $::env(NUM_CORES) : 4) }]
if { !$reroute_all && [info exists eco_route_threads] } {
  set route_threads [expr { min($route_threads, $eco_route_threads) }]
}
set_thread_count $route_threads
utl::info FLW 925 "Detailed routing on $route_threads threads."
detailed_route {*}$arguments
set stream [open $drc_report]
set markers [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
utl::info FLW 972 "$markers routing violations after detailed routing."

# HELD WIRES BACK
set changed 0
dict for { net entry } $held {
  lassign $entry wire digest guides obstructions holder
  if { [$net getWire] != "NULL" } {
    incr changed
    odb::dbWire_destroy [$net getWire]
  }
  $wire attach $net
  if { [eco_wire_digest $wire] != $digest } {
    incr changed
  }
  foreach guide $guides {
    lassign $guide layer via_layer box congested connected jumper
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsConnectedToTerm $connected
    $guide setIsJumper $jumper
  }
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  if { $holder != "NULL" } {
    odb::dbNet_destroy $holder
  }
}
if { $changed > 0 } {
  utl::error FLW 992 "$changed held wires changed during detailed routing."
}

# PORT NETS
source $::env(FLOW_LIB)/net_names.tcl
port_net_names

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# RULES AROUND THE ROUTED NETS
# Markers between untouched nets are the base database's own, so only those
# that name a net routed in this round count. The router keeps the design
# that it read, and the memory of its route, for every later command of a
# session: on the front end the route held 26 GB and a check started from it
# took the machine past 47 GB. So this session only writes the routed nets and
# the box around their guides, and the check (flow/lib/eco_check.tcl) runs
# after it has ended, as a make step of its own.
set check_list $::env(RESULTS_DIR)/6_0_eco_routed_nets.txt
# A mending pass adds its nets to those of the round and the passes before,
# and a round adds those that the incremental rounds before it routed (the
# list beside the database that it read), since their markers stay in the
# wires that it holds: the front end's third round was checked on its own
# nets only, and sign-off then found the second round's markers on port nets.
set earlier_list [expr { $mend ? $check_list
                         : [file join [file dirname $::env(ECO_SOURCE)] 6_0_eco_routed_nets.txt] }]
set earlier_box {}
if { [file exists $earlier_list] } {
  set stream [open $earlier_list]
  foreach line [split [string trim [read $stream]] \n] {
    if { [regexp {^net (\S+)$} $line -> name] && [$block findNet $name] != "NULL" } {
      dict set routed_nets $name 1
    } elseif { [regexp {^box (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> x1 y1 x2 y2] } {
      set earlier_box [list $x1 $y1 $x2 $y2]
    }
  }
  close $stream
}
set stream [open $check_list w]
if { !$reroute_all && [dict size $routed_nets] > 0 } {
  set area $earlier_box
  dict for { name - } $routed_nets {
    foreach guide [[$block findNet $name] getGuides] {
      set box [$guide getBox]
      set area [expr { [llength $area] ? [list [expr { min([lindex $area 0], [$box xMin]) }] \
        [expr { min([lindex $area 1], [$box yMin]) }] [expr { max([lindex $area 2], [$box xMax]) }] \
        [expr { max([lindex $area 3], [$box yMax]) }]] : [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }]
    }
  }
  puts $stream "box $area"
  dict for { name - } $routed_nets {
    puts $stream "net $name"
  }
} elseif { $reroute_all } {
  # Every wire was routed again, so the route's own markers (FLW 972) are
  # the whole design's and no box is checked.
  puts $stream "all"
} else {
  puts $stream "none"
}
close $stream

eco_extract 6_0_eco_final $::env(RESULTS_DIR)/6_1_fill.odb
eco_figures "after the ECO"
