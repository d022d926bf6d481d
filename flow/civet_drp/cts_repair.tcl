source $::env(FLOW_LIB)/clock.tcl

proc clock_input_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Free-tree taps for moved inputs: partition feeds never, and leaf nets only where asked, since a
# leaf buffer on another leaf net can end up driving itself.
proc clock_tap_list { port_name with_leaves } {
  set leaf_nets {}
  foreach leaf [clock_free_leaves $port_name] {
    lappend leaf_nets [[lindex $leaf 0] getName]
  }
  set taps {}
  foreach tap [clock_taps $port_name] {
    lassign $tap net driver arrival
    if { [string match "clock_partition_*" [$driver getName]] || [string match "clock_gate_feed_*" [$driver getName]] } {
      continue
    }
    if { !$with_leaves && [lsearch -exact $leaf_nets [$net getName]] >= 0 } {
      continue
    }
    lappend taps $tap
  }
  return $taps
}

# Moves a clock input to the tap within reach whose arrival brings its sinks closest to the target.
# Nothing is moved when no tap is within reach, so no wire longer than the reach is made, and a tap
# that already drives a dozen pins is passed over, since its slew would rise past the limit.
proc clock_retap_near { input sinks target taps reach } {
  set block [ord::get_db_block]
  set wanted [expr { [clock_arrival $input] - ([clock_mean_arrival $sinks] - $target) }]
  lassign [[$input getInst] getLocation] x y
  set best ""
  foreach tap $taps {
    lassign $tap net driver arrival
    if { $driver == [$input getInst] } {
      continue
    }
    lassign [$driver getLocation] tap_x tap_y
    set distance [expr { (abs($tap_x - $x) + abs($tap_y - $y)) / double([$block getDbUnitsPerMicron]) }]
    if { $distance > $reach || ([$net getITerms] != "" && [llength [$net getITerms]] > 12) } {
      continue
    }
    if { $best == "" || abs($arrival - $wanted) < abs([lindex $best 2] - $wanted) } {
      set best $tap
    }
  }
  if { $best != "" && [$input getNet] != [lindex $best 0] } {
    $input disconnect
    $input connect [lindex $best 0]
    return 1
  }
  return 0
}

# Moves every leaf buffer and every clock gate of a clock so that its flops meet the mean of the
# free flops.
proc clock_balance_near { port_name reach } {
  set block [ord::get_db_block]
  set target [clock_mean_arrival [clock_flops_of [clock_free_leaves $port_name]]]
  set upper_taps [clock_tap_list $port_name 0]
  set moved 0
  foreach leaf [clock_free_leaves $port_name] {
    set driver [lindex $leaf 1]
    incr moved [clock_retap_near [clock_input_of $driver] \
      [clock_branch_flops [clock_output_of $driver]] $target $upper_taps $reach]
  }
  if { $port_name == "core_clk" } {
    set all_taps [clock_tap_list $port_name 1]
    foreach inst [$block getInsts] {
      if { [clock_is_gate [[$inst getMaster] getName]] } {
        set sinks [clock_branch_flops [$inst findITerm GCLK]]
        if { [llength $sinks] > 0 } {
          incr moved [clock_retap_near [$inst findITerm CLK] $sinks $target $all_taps $reach]
        }
      }
    }
  }
  estimate_parasitics -placement
  utl::info FLW 978 [format "%s: moved %d leaf buffers and gates, free flops at %.0f ps." $port_name \
    $moved [clock_mean_arrival [clock_flops_of [clock_free_leaves $port_name]]]]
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

# Joins a clock input to a tap through repeaters every 45 um on the straight line between them,
# replacing those of an earlier tap. Returns the input that hangs on the tap.
proc clock_feed { input tap_net prefix } {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if { [string match "${prefix}_*" [$inst getName]] } {
      set net [[clock_output_of $inst] getNet]
      odb::dbInst_destroy $inst
      if { $net != "NULL" } {
        odb::dbNet_destroy $net
      }
    }
  }
  if { [$input getNet] != "NULL" } {
    $input disconnect
  }
  set driver ""
  foreach iterm [$tap_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  lassign [$driver getLocation] x0 y0
  lassign [[$input getInst] getLocation] x1 y1
  set distance [expr { (abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDbUnitsPerMicron]) }]
  set count [expr { int($distance / 45.0) }]
  set master [$driver getMaster]
  set net $tap_net
  set first $input
  for { set stage 1 } { $stage <= $count } { incr stage } {
    set repeater [odb::dbInst_create $block $master "${prefix}_$stage"]
    set fraction [expr { double($stage) / ($count + 1) }]
    $repeater setLocation [expr { int($x0 + ($x1 - $x0) * $fraction) }] [expr { int($y0 + ($y1 - $y0) * $fraction) }]
    $repeater setPlacementStatus PLACED
    [clock_input_of $repeater] connect $net
    if { $stage == 1 } {
      set first [clock_input_of $repeater]
    }
    set net [odb::dbNet_create $block "${prefix}_net_$stage"]
    $net setSigType CLOCK
    [clock_output_of $repeater] connect $net
  }
  $input connect $net
  return $first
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

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TREE BUILDER PADDING
# The tree builder delays the register tree until it meets the gated branches as it built them. The
# gates are moved onto the register tree below, so that padding would only add latency.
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
# under 80 ps. This is the only repeater pass. Every later move is held to taps within 40 um, because
# a repeater added after the balance shifts its branch again.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 50
detailed_placement
estimate_parasitics -placement

# CLOCK GATES ONTO THE REGISTER TREE
# The tree builder clocks the gates from a short tree of its own. Every leaf buffer and gate is moved
# to the near tap that its flops need, twice, since each move changes the load of two nets.
clock_balance_near core_clk 40.0
clock_balance_near core_clk 40.0
clock_remove_idle_buffers core_clk

# FAR GATES
# A gate that finds no near tap of the arrival it needs (those of the input stage lie 100 um from the
# trunk, behind 288 flops) is fed from the best tap anywhere, through repeaters. Three passes, as the
# repeaters change the delay of the feed.
set gates {}
set free_flops [clock_flops_of [clock_free_leaves core_clk]]
set target [clock_mean_arrival $free_flops]
foreach inst [$block getInsts] {
  if { [clock_is_gate [[$inst getMaster] getName]] } {
    set sinks [clock_branch_flops [$inst findITerm GCLK]]
    if { [llength $sinks] > 0 && abs([clock_mean_arrival $sinks] - $target) > 25.0 } {
      lappend gates [list $inst $sinks [$inst findITerm CLK]]
    }
  }
}
for { set pass 0 } { $pass < 3 } { incr pass } {
  set taps [clock_tap_list core_clk 1]
  set next_gates {}
  foreach gate $gates {
    lassign $gate inst sinks feed
    clock_retap $feed $sinks $target $taps
    set feed [clock_feed [$inst findITerm CLK] [$feed getNet] "clock_gate_feed_[$inst getId]"]
    lappend next_gates [list $inst $sinks $feed]
  }
  set gates $next_gates
  detailed_placement
  estimate_parasitics -placement
  set target [clock_mean_arrival $free_flops]
}
foreach gate $gates {
  lassign $gate inst sinks feed
  utl::info FLW 979 [format "%s: flops at %.0f ps against %.0f ps." [$inst getName] \
    [clock_mean_arrival $sinks] $target]
}
clock_remove_idle_buffers core_clk
clock_balance_near cfg_clk 40.0
clock_balance_near cfg_clk 40.0
detailed_placement
estimate_parasitics -placement

# PARTITION BUFFERS
# Each partition pin gets a buffer of the tree's own type beside it, first on the nearest tap. Its
# delay from that tap gives the earliest arrival the pin can have, from the root net. The top's flops
# are then clocked at the latest of their own tree and each partition's earliest arrival plus its
# own insertion delay.
global detached_clock_pins
set tree_master [[lindex [lindex [clock_free_leaves core_clk] 0] 1] getMaster]
set root_arrival [clock_arrival [lindex [[clock_root_net core_clk] getITerms] 0]]
set taps [clock_taps core_clk]
set partitions {}
foreach entry $detached_clock_pins {
  set iterm [lindex $entry 0]
  set inst [$iterm getInst]
  set name [$inst getName]
  set insertion [partition_insertion [[$inst getMaster] getName]]
  lassign [$iterm getAvgXY] found x y
  set buffer [odb::dbInst_create $block $tree_master "clock_partition_buffer_$name"]
  set net [odb::dbNet_create $block "clock_partition_$name"]
  $net setSigType CLOCK
  $buffer setLocation [expr { $x - [$tree_master getWidth] / 2 }] $y
  $buffer setPlacementStatus PLACED
  [clock_input_of $buffer] connect [lindex [clock_nearest $taps $x $y] 0]
  [clock_output_of $buffer] connect $net
  $iterm connect $net
  lappend partitions [list $name $iterm $buffer $insertion]
}
set detached_clock_pins {}
detailed_placement
estimate_parasitics -placement

set flops [clock_flops_of [clock_free_leaves core_clk]]
set core_target [clock_mean_arrival $flops]
set skipped {}
foreach partition $partitions {
  lassign $partition name iterm buffer insertion
  set input [clock_input_of $buffer]
  set earliest [expr { $root_arrival + [clock_arrival $iterm] - [clock_arrival $input] }]
  utl::info FLW 974 [format "%s: earliest pin arrival %.0f ps, own tree %.0f ps." $name $earliest $insertion]
  set core_target [expr { max($core_target, $earliest + $insertion) }]
  lappend skipped [$buffer getName]
}
utl::info FLW 975 [format "Top flops to be clocked at %.0f ps." $core_target]

# CORE TREE PADDING
clock_pad_tree core_clk $core_target $tree_master $skipped
detailed_placement
estimate_parasitics -placement
set core_target [clock_mean_arrival $flops]

# PARTITION TAPS
# Each pin buffer moves to the tap that brings its pin closest to the top's flops less the
# partition's insertion delay, and gets repeaters from there. Three passes, since the repeaters change
# the delay of the feed.
set feeds {}
foreach partition $partitions {
  lassign $partition name iterm buffer insertion
  lappend feeds [clock_input_of $buffer]
}
for { set pass 0 } { $pass < 3 } { incr pass } {
  set taps [clock_tap_list core_clk 1]
  set next_feeds {}
  foreach partition $partitions feed $feeds {
    lassign $partition name iterm buffer insertion
    clock_retap $feed [list $iterm] [expr { $core_target - $insertion }] $taps
    lappend next_feeds [clock_feed [clock_input_of $buffer] [$feed getNet] "clock_partition_feed_$name"]
  }
  set feeds $next_feeds
  detailed_placement
  estimate_parasitics -placement
  set core_target [clock_mean_arrival $flops]
}
foreach partition $partitions {
  lassign $partition name iterm buffer insertion
  utl::info FLW 976 [format "%s: pin at %.0f ps, registers at about %.0f ps." $name \
    [clock_arrival $iterm] [expr { [clock_arrival $iterm] + $insertion }]]
}

# CFG_CLK AGAINST CORE_CLK
# cfg_clk has its own port and tree, and the tree builder balances each clock alone. Its root is
# padded until its flops meet the core flops, because the two domains exchange timed paths.
clock_pad_tree cfg_clk $core_target $tree_master {}
detailed_placement
estimate_parasitics -placement
set cfg_flops [clock_flops_of [clock_free_leaves cfg_clk]]
utl::info FLW 977 [format "Core flops at %.0f ps, cfg_clk flops at %.0f ps." \
  [clock_mean_arrival $flops] [clock_mean_arrival $cfg_flops]]
clock_remove_idle_buffers core_clk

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

# SETUP AND HOLD REPAIR
repair_timing_helper -setup
repair_timing_helper -hold

# With about 5,600 hold buffers the default reach of 100 rows left some of them unplaced (DPL-0036).
detailed_placement -max_displacement {1500 300}
check_placement -verbose
estimate_parasitics -placement

# SUPPLIES OF THE NEW CELLS
global_connect
