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

# CONSTRAINTS ON THE BUILT TREE
# As in the clock tree stage, scan_en is left free so that the shift paths
# get hold repair too, and setup from it is left out of repair.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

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

eco_extract 6_0_eco_base $::env(ECO_SOURCE)
eco_figures "base"

# SRAM CLOCK LEAVES OVER THE LIMIT
set slow_leaves {}
foreach { net sink pin } [eco_leaf_sinks] {
  if { [get_property $pin slew_max] > $eco_leaf_slew } {
    lappend slow_leaves $net $sink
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
remove_fillers
set before [eco_instances]
set wired [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    dict set wired [$net getName] [eco_terminals $net]
  }
}

global_route -start_incremental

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

# LONG CLOCK NETS
if { [info exists eco_clock_slew] } {
  source $::env(FLOW_LIB)/clock.tcl
  clock_split_slow_nets $eco_clock_slew
}

# SLEW, SETUP AND HOLD
# Drivers of nets over the slew limit first change to SLVT, which keeps the
# footprint and the pins, where the level asks for it. Repair then buffers
# only the nets that the stronger driver leaves over.
if { [info exists eco_slew_vt] && $eco_slew_vt } {
  set slew_report $::env(REPORTS_DIR)/6_0_eco_slew.rpt
  sta::redirect_file_begin $slew_report
  report_check_types -max_slew -violators
  sta::redirect_file_end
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
      if { $master != "NULL" && [$inst swapMaster $master] } {
        dict set swapped [$inst getName] $master_name
      }
    }
  }
  close $stream
  utl::info FLW 979 "[dict size $swapped] drivers of nets over the slew limit changed to SLVT."
}
# New nets have no parasitics until they are routed, and repair estimates
# them without wires. The clock leaves are rerouted after repair, so their
# change is covered by the setup margin.
repair_design -slew_margin $eco_slew_margin -verbose
repair_timing -setup -setup_margin $eco_setup_margin -verbose
repair_timing -hold -hold_margin $eco_hold_margin -verbose

# LEGALIZATION OF NEW AND RESIZED CELLS
# Unchanged cells are locked, so that only the new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $before $name]
       && [lindex [dict get $before $name] 0] == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# TOUCHED INSTANCES AND NETS
set after [eco_instances]
set added 0
set resized 0
set moved 0
set touched_nets [dict create]
dict for { name state } $after {
  if { ![dict exists $before $name] } {
    incr added
  } elseif { [lindex [dict get $before $name] 0] != [lindex $state 0] } {
    incr resized
  } elseif { [dict get $before $name] != $state } {
    incr moved
  } else {
    continue
  }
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
set destroyed 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 975 [format "Instances: %d added, %d resized, %d moved, %d removed, of %d without fillers.\
 Wires of %d nets destroyed." $added $resized $moved $removed [dict size $before] $destroyed]

# INCREMENTAL ROUTING
global_route -end_incremental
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
# The router routes every net that has guides, routed or not. Nets that keep
# their wires lose their guides, so that only the new and cleared nets are
# routed. That left the router without access points on pins of untouched
# nets (DRT-1231 on the slice), so a level can ask for every wire to be
# routed again on the guides that it has.
if { [info exists eco_reroute_all] && $eco_reroute_all } {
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
  foreach net [$block getNets] {
    if { [$net getWire] != "NULL" } {
      $net clearGuides
    }
  }
}
set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
set arguments [list -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/6_0_eco_maze.log -verbose 1]
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$arguments
set stream [open $drc_report]
set markers [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
utl::info FLW 972 "$markers routing violations after detailed routing."

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

eco_extract 6_0_eco_final $::env(RESULTS_DIR)/6_1_fill.odb
eco_figures "after the ECO"
