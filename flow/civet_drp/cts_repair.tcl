source $::env(FLOW_LIB)/clock.tcl
source [file join [file dirname [info script]] clock_trunk.tcl]

proc clock_input_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Tree buffers of this stage that drive nothing, wherever they hang. The balance step can leave a
# delay buffer without an input net: a branch padded in one pass and fed from another tap in a later
# one loses the feed net that the delay buffer sat on, and the buffer is then off the tree, where
# clock_remove_idle_buffers, which walks down from the port, does not see it. Such a buffer may head
# a chain of them, so they go from the end of the chain, round by round. A buffer without an input
# that still drives pins once no idle one is left would leave them unclocked, so it stops the stage.
proc clock_remove_dangling { } {
  set block [ord::get_db_block]
  set removed 0
  while { 1 } {
    set dangling {}
    set unfed {}
    foreach inst [$block getInsts] {
      if { ![string match "clock_*" [$inst getName]] || ![clock_is_buffer [$inst getMaster]] } {
        continue
      }
      set input_net [[clock_input_of $inst] getNet]
      set output_net [[clock_output_of $inst] getNet]
      set loads 0
      if { $output_net != "NULL" } {
        foreach iterm [$output_net getITerms] {
          if { [$iterm isInputSignal] } {
            incr loads
          }
        }
        incr loads [llength [$output_net getBTerms]]
      }
      if { $loads == 0 } {
        lappend dangling [list $inst $output_net]
      } elseif { $input_net == "NULL" } {
        lappend unfed "[$inst getName] ($loads pins)"
      }
    }
    if { [llength $dangling] == 0 } {
      if { [llength $unfed] > 0 } {
        utl::error FLW 982 "Clock buffers with no input net still drive pins: [join $unfed {, }]"
      }
      break
    }
    foreach entry $dangling {
      lassign $entry inst output_net
      odb::dbInst_destroy $inst
      if { $output_net != "NULL" && [llength [$output_net getITerms]] == 0 && [llength [$output_net getBTerms]] == 0 } {
        odb::dbNet_destroy $output_net
      }
      incr removed
    }
  }
  utl::info FLW 969 "Removed $removed clock buffers of this stage that drove nothing."
  return $removed
}

# Walks down single-load buffers from the port to the first net that branches.
proc clock_root_net { port_name } {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  while { 1 } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 || ![clock_is_buffer [[[lindex $loads 0] getInst] getMaster]] } {
      return $net
    }
    set net [[clock_output_of [[lindex $loads 0] getInst]] getNet]
  }
}

# Buffers in series on a net, placed at its first load, with every given load moved behind them.
proc clock_delay_chain { net loads master count name } {
  set block [ord::get_db_block]
  lassign [[lindex $loads 0] getAvgXY] found x y
  set input_net $net
  for { set stage 0 } { $stage < $count } { incr stage } {
    set buffer [odb::dbInst_create $block $master "${name}_buffer_$stage"]
    set output_net [odb::dbNet_create $block "${name}_$stage"]
    $output_net setSigType CLOCK
    $buffer setLocation [expr { $x - [$master getWidth] }] $y
    $buffer setPlacementStatus PLACED
    [clock_input_of $buffer] connect $input_net
    [clock_output_of $buffer] connect $output_net
    set input_net $output_net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
}

# Pads the tree of a clock at its root net, leaving out the given loads, until its free flops reach
# the target. One stage is measured first, the rest is counted from it, and up to two more rounds
# make up what the count missed.
proc clock_pad_tree { port_name target master skipped } {
  set flops [clock_flops_of [clock_free_leaves $port_name]]
  set before [clock_mean_arrival $flops]
  if { $target - $before < 10.0 } {
    return 0
  }
  set root [clock_root_net $port_name]
  set loads {}
  foreach iterm [$root getITerms] {
    if { [$iterm isInputSignal] && [lsearch -exact $skipped [[$iterm getInst] getName]] < 0 } {
      lappend loads $iterm
    }
  }
  clock_delay_chain $root $loads $master 1 "clock_pad_${port_name}_0"
  estimate_parasitics -placement
  set stage_delay [expr { [clock_mean_arrival $flops] - $before }]
  set stages 1
  for { set round 1 } { $round <= 3 } { incr round } {
    set count [expr { int(round(($target - [clock_mean_arrival $flops]) / $stage_delay)) }]
    if { $count <= 0 } {
      break
    }
    clock_delay_chain [[lindex $loads 0] getNet] $loads $master $count "clock_pad_${port_name}_$round"
    estimate_parasitics -placement
    incr stages $count
  }
  utl::info FLW 973 [format "%s: %d pad stages of %.1f ps, free flops from %.0f to %.0f ps." \
    $port_name $stages $stage_delay $before [clock_mean_arrival $flops]]
  return $stages
}

# A partition's own tree is the mean of the shortest and longest clock tree path of its slow view. A
# view written before the partition's tree has a shortest path of 0 and arcs from ideal clocks, so
# its pin is clocked with the top's flops.
proc partition_insertion { master } {
  set view_file $::env(VIEW_DIR)/${master}_slow.lib
  set stream [open $view_file]
  set text [read $stream]
  close $stream
  set start [string first {pin("core_clk")} $text]
  set pin_text [string range $text $start [expr { $start + 2000 }]]
  set rise {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"}
  if { ![regexp "min$rise" $pin_text -> early] || ![regexp "max$rise" $pin_text -> late] } {
    utl::error FLW 971 "No clock tree paths of core_clk in $view_file."
  }
  if { $early == 0.0 } {
    utl::warn FLW 972 "The view of $master has no clock tree (late path $late ps), so it is taken as 0."
    return 0.0
  }
  return [expr { ($early + $late) / 2.0 }]
}

# Clock buffers and gates below a buffer, through buffers and gates, and the flops that they clock.
proc clock_subtree { buffer } {
  set drivers {}
  set flops {}
  set queue [list $buffer]
  while { [llength $queue] > 0 } {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set output [clock_output_of $inst]
    if { $output == "" || [$output getNet] == "NULL" } {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if { [clock_is_buffer $master] || [clock_is_gate [$master getName]] } {
        if { [clock_is_gate [$master getName]] && [$iterm getMTerm] != [$master findMTerm CLK] } {
          continue
        }
        # The tree builder's dummy loads drive nothing.
        set load_output [clock_output_of $load]
        if { $load_output == "" || [$load_output getNet] == "NULL" } {
          continue
        }
        lappend drivers $load
        lappend queue $load
      } elseif { [string match "*DFF*" [$master getName]] || [string match "SDF*" [$master getName]] } {
        lappend flops $iterm
      }
    }
  }
  return [list $drivers $flops]
}

# Buffers below a buffer through buffers only, which all carry the free-running clock, and the clock
# gates that hang on them.
proc clock_free_subtree { buffer } {
  set buffers {}
  set gates {}
  set queue [list $buffer]
  while { [llength $queue] > 0 } {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [[[clock_output_of $inst] getNet] getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      set output [clock_output_of $load]
      if { $output == "" || [$output getNet] == "NULL" } {
        continue
      }
      if { [clock_is_gate [$master getName]] } {
        lappend gates $load
      } elseif { [clock_is_buffer $master] } {
        lappend buffers $load
        lappend queue $load
      }
    }
  }
  return [list $buffers $gates]
}

# The flops that hang straight on each free-tree net of a flop group, and each clock gate's branch,
# are padded with delay stages until they meet the group's latest branch. Stages only add delay, so no
# branch moves another. One stage goes in first and its delay sets the rest. Stages that drive flops
# are of the tree's own type, and those in front of a gate are small.
proc clock_pad_group { group buffer flop_master gate_master } {
  lassign [clock_free_subtree $buffer] buffers gates
  set branches {}
  foreach driver [concat [list $buffer] $buffers] {
    set net [[clock_output_of $driver] getNet]
    set flops {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [string match "SDF*" [[[$iterm getInst] getMaster] getName]] } {
        lappend flops $iterm
      }
    }
    if { [llength $flops] > 0 } {
      lappend branches [list $net $flops $flops $flop_master]
    }
  }
  foreach gate $gates {
    set sinks [lindex [clock_subtree $gate] 1]
    set input [$gate findITerm CLK]
    if { [llength $sinks] > 0 } {
      lappend branches [list [$input getNet] [list $input] $sinks $gate_master]
    }
  }
  # The target is the arrival below which nine in ten of the group's flops lie, so that a few late
  # branches (a long leaf wire, a far gate) do not pull the whole group after them. They are listed.
  set before [clock_mean_arrival [lindex [clock_subtree $buffer] 1]]
  set weighted {}
  set flop_count 0
  foreach branch $branches {
    set arrival [clock_mean_arrival [lindex $branch 2]]
    lappend weighted [list $arrival [llength [lindex $branch 2]] [[lindex $branch 0] getName]]
    incr flop_count [llength [lindex $branch 2]]
  }
  set weighted [lsort -real -index 0 $weighted]
  set counted 0
  set target 0.0
  foreach entry $weighted {
    incr counted [lindex $entry 1]
    set target [lindex $entry 0]
    if { $counted >= 0.9 * $flop_count } {
      break
    }
  }
  foreach entry [lrange $weighted end-2 end] {
    lassign $entry arrival count net_name
    if { $arrival > $target + 10.0 } {
      utl::info FLW 991 [format "%s: late branch on %s, %d flops at %.0f ps against %.0f ps." \
        $group $net_name $count $arrival $target]
    }
  }

  set early_branches {}
  foreach branch $branches {
    set arrival [clock_mean_arrival [lindex $branch 2]]
    if { $target - $arrival >= 10.0 } {
      lappend early_branches [concat $branch [list $arrival]]
    }
  }
  set index 0
  foreach branch $early_branches {
    lassign $branch net loads sinks master arrival
    clock_delay_chain $net $loads $master 1 "clock_pad_${group}_${index}_0"
    incr index
  }
  estimate_parasitics -placement
  set stages $index
  set index 0
  foreach branch $early_branches {
    lassign $branch net loads sinks master arrival
    set now [clock_mean_arrival $sinks]
    set stage_delay [expr { max(5.0, $now - $arrival) }]
    set count [expr { int(round(($target - $now) / $stage_delay)) }]
    if { $count > 0 } {
      clock_delay_chain [[lindex $loads 0] getNet] $loads $master $count "clock_pad_${group}_${index}_1"
      incr stages $count
    }
    incr index
  }
  estimate_parasitics -placement
  utl::info FLW 978 [format "%s: %d of %d branches padded with %d stages, flops from %.0f to %.0f ps (latest branch %.0f ps)." \
    $group [llength $early_branches] [llength $branches] $stages $before \
    [clock_mean_arrival [lindex [clock_subtree $buffer] 1]] $target]
}

# Buffers in series in front of a tap buffer or pin buffer. Stages are added or taken away until the
# measured arrival is within half a stage of the target. A first stage is measured alone, and its
# delay sets the count of the rest. Parasitics are estimated as ::clock_estimate says, so that a
# balance on global routes stays on them.
proc clock_chain_to { name buffer measure target master } {
  set block [ord::get_db_block]
  set input [clock_input_of $buffer]
  set stage_delay 0.0
  for { set round 0 } { $round < 4 } { incr round } {
    set stages {}
    foreach inst [$block getInsts] {
      if { [string match "clock_delay_${name}_*" [$inst getName]] && [clock_is_buffer [$inst getMaster]] } {
        lappend stages $inst
      }
    }
    set before [eval $measure]
    set error [expr { $before - $target }]
    if { $stage_delay == 0.0 } {
      set count [expr { $error < -5.0 ? 1 : ($error > 5.0 && [llength $stages] > 0 ? -1 : 0) }]
    } else {
      set count [expr { int(round(-$error / $stage_delay)) }]
    }
    if { $count == 0 || ($count < 0 && [llength $stages] == 0) } {
      break
    }
    # On global routes the changed nets are routed again, since the estimate reads only routed nets.
    if { $::clock_estimate == "-global_routing" } {
      global_route -start_incremental
    }
    if { $count > 0 } {
      clock_delay_chain [$input getNet] [list $input] $master $count "clock_delay_${name}_[clock_next_serial $name]"
    } else {
      foreach stage [lrange $stages 0 [expr { min(-$count, [llength $stages]) - 1 }]] {
        clock_drop_stage $stage
      }
    }
    if { $::clock_estimate == "-global_routing" } {
      global_route -end_incremental -allow_congestion
    }
    estimate_parasitics $::clock_estimate
    set stage_delay [expr { max(3.0, abs([eval $measure] - $before) / abs($count)) }]
  }
}

# Takes one buffer out of a chain by odb, which keeps the estimate's state as it is: its loads move to
# its input net.
proc clock_drop_stage { inst } {
  set input_net [[clock_input_of $inst] getNet]
  set output_net [[clock_output_of $inst] getNet]
  foreach iterm [$output_net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

proc clock_next_serial { name } {
  global clock_serials
  if { ![info exists clock_serials($name)] } {
    set clock_serials($name) 0
  }
  return [incr clock_serials($name)]
}

# Arrival of every flop group and of every partition's registers, and the latest of them.
proc clock_balance_report { label } {
  global clock_group_buffers clock_partition_buffers clock_insertions
  set latest 0.0
  set lines {}
  foreach entry $clock_group_buffers {
    lassign $entry group buffer
    set arrival [clock_mean_arrival [lindex [clock_subtree $buffer] 1]]
    set latest [expr { max($latest, $arrival) }]
    lappend lines [format "%s %.0f" $group $arrival]
  }
  foreach entry $clock_partition_buffers {
    lassign $entry name iterm buffer
    set arrival [expr { [clock_arrival $iterm] + [dict get $clock_insertions $name] }]
    set latest [expr { max($latest, $arrival) }]
    lappend lines [format "%s %.0f" $name $arrival]
  }
  utl::info FLW 989 [format "%s: registers at %s ps; latest %.0f ps." $label [join $lines {, }] $latest]
  return $latest
}

# Pads every group and partition pin to the target.
proc clock_balance_all { target master } {
  global clock_group_buffers clock_partition_buffers clock_insertions
  foreach entry $clock_group_buffers {
    lassign $entry group buffer
    clock_chain_to $group $buffer "clock_mean_arrival \[lindex \[clock_subtree $buffer\] 1\]" $target $master
  }
  foreach entry $clock_partition_buffers {
    lassign $entry name iterm buffer
    set insertion [dict get $clock_insertions $name]
    clock_chain_to $name $buffer "expr { \[clock_arrival $iterm\] + $insertion }" $target $master
  }
}

set block [ord::get_db_block]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
global clock_group_buffers clock_partition_buffers clock_insertions

# TAPS OF THE TRUNK
# The tap buffers of clock.tcl, found by name.
set clock_group_buffers {}
set clock_partition_buffers {}
foreach inst [$block getInsts] {
  if { [regexp {^clock_group_(.*)$} [$inst getName] -> group] } {
    lappend clock_group_buffers [list $group $inst]
  } elseif { [regexp {^clock_partition_buffer_(.*)$} [$inst getName] -> name] } {
    lappend clock_partition_buffers [list $name [[$block findInst $name] findITerm core_clk] $inst]
  }
}
if { [llength $clock_group_buffers] == 0 || [llength $clock_partition_buffers] != 5 } {
  utl::error FLW 990 "The trunk's tap buffers were not found."
}

# TREE BUILDER PADDING
# The tree builder may pad a tree to meet its gated branches as it built them. The gates are moved
# within their group below, so that padding would only add latency.
set padding {}
foreach inst [$block getInsts] {
  if { [string match "delaybuf_*" [$inst getName]] } {
    lappend padding [$inst getName]
  }
}
if { [llength $padding] > 0 } {
  remove_buffers {*}$padding
}
utl::info FLW 970 "Removed [llength $padding] delay buffers of the tree builder."

# LONG CLOCK WIRES
# The tree builder leaves up to 120 um of M5 between a tree buffer and its leaf buffers, which gave
# 360 ps of slew at the slow corner. At 19 ohm/um, 50 um of wire into a cluster of leaf buffers stays
# under 80 ps. The trunk's repeaters stand 45 um apart, so the pass leaves the trunk as it is.
repair_clock_nets -max_wire_length 50
detailed_placement
estimate_parasitics -placement

# BRANCHES WITHIN THEIR GROUP
# The tree builder balances each listed net alone, so the gated branches of a group come up to 100 ps
# after its free flops. Each group is padded to its latest branch.
set gate_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set tree_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
foreach entry $clock_group_buffers {
  lassign $entry group buffer
  clock_pad_group $group $buffer $tree_master $gate_master
}
detailed_placement
estimate_parasitics -placement

# BALANCE ON PLACEMENT ESTIMATES
# Every flop group and every partition's registers (pin arrival plus the insertion delay of its slow
# view) are padded to the latest of them.
set clock_insertions [dict create]
foreach entry $clock_partition_buffers {
  lassign $entry name iterm buffer
  dict set clock_insertions $name [partition_insertion [[[$iterm getInst] getMaster] getName]]
}
# The chains are of small buffers, whose stages of about 15 ps keep each tap within 8 ps of the
# target.
set chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::clock_estimate -placement
set target [clock_balance_report "After the tree builder"]
clock_balance_all $target $chain_master
detailed_placement
estimate_parasitics -placement
set target [clock_balance_report "Balanced on placement estimates"]

# BALANCE ON GLOBAL ROUTES
# The design is routed globally once here, only to read the clock wires as the router builds them:
# the arrivals are read on the routed parasitics and every chain is set again. The route stage routes
# from scratch, and stops on overflow; this route only estimates, so it may end with some.
# The stage's session has no routing settings, so the route stage's are repeated here: the platform's
# layers and adjustment (M2 to M7, clocks from M4), then the top's own (route.tcl).
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
source [file join [file dirname [info script]] route.tcl]
pin_access
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
set ::clock_estimate -global_routing
set target [clock_balance_report "Read on global routes"]
clock_balance_all $target $chain_master
estimate_parasitics -global_routing
set target [clock_balance_report "Balanced on global routes"]
detailed_placement
estimate_parasitics -placement

# CFG_CLK AGAINST CORE_CLK
# cfg_clk has its own port and tree. Its root is padded until its flops meet the core flops, because
# the two domains exchange timed paths.
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
clock_pad_tree cfg_clk $target $trunk_master {}
detailed_placement
estimate_parasitics -placement
clock_remove_dangling

# SCAN CHAINS
# The chains keep the order of location that the stitch gave. Ordering them again by clock arrival
# served the unbalanced tree of the first routed tops; with the balanced groups (flops within about
# 10 ps of each other) it doubled the chain wire, to 36.2 mm on the fourth routed top, and left its
# long links over the slew limit.

# CONSTRAINTS ON THE BUILT TREE
# Port delays count from the mean clock arrival, which exists only now, so the constraints are read
# again before any repair. The flow keeps scan_en free, as at the floorplan.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
unset_case_analysis [get_ports scan_en]

# Setup from scan_en is left out of repair. Sign-off holds it low in the functional mode and times it
# against the 10 ns shift clock.
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# SLEW AND CAPACITANCE REPAIR
# The trunk, the pads and the group taps are new since placement, so slew and capacitance are repaired
# here, before timing repair, with the margins of the global-route repair.
repair_design_helper
detailed_placement
estimate_parasitics -placement

# LONG HOPS ROUND THE PARTITIONS
# Legalization leaves repair's buffers at the partitions' edges, so a hop
# between two of them can run round a whole partition. The committed flow's
# global route read setup at -74.8 ps on such a hop: scan_in[10] to a record
# lane's flop, whose buffer at (300.7, 5.1) um, south of the south-east
# slice, drove one at (252.2, 104.2) um in the south channel through 572 ps
# of slew (runs/civet_drp_grt_3.rst). The top's second closing round put
# repeaters on such hops of the routed top; here they go in before timing
# repair, with the same settings: hops of over 90 um get BUFx6f repeaters
# at most 45 um apart. At global route this took the worst setup slack from
# -74.8 to -55.3 ps, now on s_axis_tvalid to the sequencer's state across
# the top, and the total from -469 to -1,102 ps (runs/civet_drp_grt_4.rst).
source $::env(FLOW_LIB)/hops.tcl
if { [hop_repeat BUFx6f_ASAP7_75t_L 90 45 2.16 hop] > 0 } {
  detailed_placement
  estimate_parasitics -placement
  repair_design_helper
  detailed_placement
  estimate_parasitics -placement
}

# SETUP AND HOLD REPAIR
repair_timing_helper -setup

# With the default cap of 20% of the instances the hold repair stopped at RSZ-0060, most of it on scan
# paths between neighbouring flops.
repair_timing_helper -hold -max_buffer_percent 30

# With about 5,600 hold buffers the default reach of 100 rows left some of them unplaced (DPL-0036).
detailed_placement -max_displacement {1500 300}

# GATES OUT OF THE CHANNELS
source [file join [file dirname [info script]] channels.tcl]
if { [channel_evict] > 0 } {
  detailed_placement -max_displacement {1500 300}
}
check_placement -verbose
estimate_parasitics -placement

# SUPPLIES OF THE NEW CELLS
global_connect

# PORT NETS
source $::env(FLOW_LIB)/net_names.tcl
port_net_names
