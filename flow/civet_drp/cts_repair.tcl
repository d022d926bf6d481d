source $::env(FLOW_LIB)/clock.tcl

proc clock_input_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Nets below a buffer or gate, through buffers. A clock input moved onto one of them closes a loop,
# which leaves every flop behind it untimed.
proc clock_fanout_nets { inst } {
  set nets [dict create]
  set output [clock_output_of $inst]
  if { $output == "" || [$output getNet] == "NULL" } {
    return $nets
  }
  set queue [list [$output getNet]]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $nets [$net getName]] } {
      continue
    }
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [clock_is_buffer [[$iterm getInst] getMaster]] } {
        set next [clock_output_of [$iterm getInst]]
        if { $next != "" && [$next getNet] != "NULL" } {
          lappend queue [$next getNet]
        }
      }
    }
  }
  return $nets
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
    if { [string match "clock_partition_*" [$driver getName]] || [string match "clock_gate_feed_*" [$driver getName]] \
      || [string match "clock_branch_*" [$driver getName]] } {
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
  set below [clock_fanout_nets [$input getInst]]
  set best ""
  foreach tap $taps {
    lassign $tap net driver arrival
    if { $driver == [$input getInst] || [dict exists $below [$net getName]] } {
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

# Joins a clock input to a tap through repeaters every 45 um on the straight line between them,
# replacing those of an earlier tap. Returns the input that hangs on the tap.
proc clock_feed { input tap_net prefix {master ""} } {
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
  if { $master == "" } {
    set master [$driver getMaster]
  }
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

# Clock buffers whose loads see more than the limit take the tree's own type.
proc clock_upsize_slow { port_name limit master } {
  set count 0
  foreach entry [clock_free_nets $port_name] {
    lassign $entry net driver depth
    if { $driver == "" || [$driver getMaster] == $master } {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        set worst [expr { max($worst, [get_property [get_pins [$iterm getName]] slew_max]) }]
      }
    }
    if { $worst > $limit } {
      $driver swapMaster $master
      incr count
    }
  }
  estimate_parasitics -placement
  utl::info FLW 980 "$port_name: $count clock buffers over $limit ps upsized."
}

# Picks the tap for a feed of repeaters to a clock input. The feed is counted at 0.65 ps/um (a BUFx24
# every 45 um of M5), so the tap is chosen for the arrival that it gives at the input. Taps below the
# input and nets of more than 16 loads are passed over, and a tap takes two new feeds a pass at most,
# since its arrival was read before they were added.
proc clock_retap_far { feed input sinks target taps } {
  set block [ord::get_db_block]
  set wanted [expr { [clock_arrival $input] - ([clock_mean_arrival $sinks] - $target) }]
  lassign [[$input getInst] getLocation] x y
  set below [clock_fanout_nets [$input getInst]]
  set best ""
  set best_cost 0
  foreach tap $taps {
    lassign $tap net driver arrival
    if { $driver == [$input getInst] || [dict exists $below [$net getName]] || [llength [$net getITerms]] > 16 } {
      continue
    }
    if { [dict exists $::clock_tap_use [$net getName]] && [dict get $::clock_tap_use [$net getName]] >= 2 } {
      continue
    }
    lassign [$driver getLocation] tap_x tap_y
    set distance [expr { (abs($tap_x - $x) + abs($tap_y - $y)) / double([$block getDbUnitsPerMicron]) }]
    set cost [expr { abs($arrival + 0.65 * $distance - $wanted) + 0.05 * $distance }]
    if { $best == "" || $cost < $best_cost } {
      set best $net
      set best_cost $cost
    }
  }
  if { $best != "" && [$feed getNet] != $best } {
    $feed disconnect
    $feed connect $best
    dict incr ::clock_tap_use [$best getName]
  }
}

# Branches of the free tree, top down, whose flops all sit off the target by about the same amount,
# and every clock gate. Each entry is {unit input flops error}. Feed repeaters and delay stages are
# passed through, so a branch moved before is found again by its own buffer.
proc clock_off_branches { port_name target tolerance } {
  set block [ord::get_db_block]
  set units {}
  set queue [list [[$block findBTerm $port_name] getNet]]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![clock_is_buffer [$inst getMaster]] } {
        continue
      }
      set output [clock_output_of $inst]
      if { $output == "" || [$output getNet] == "NULL" } {
        continue
      }
      if { [string match "clock_branch_*" [$inst getName]] } {
        lappend queue [$output getNet]
        continue
      }
      set flops [clock_branch_flops $output]
      set errors {}
      foreach flop $flops {
        lappend errors [expr { [clock_arrival $flop] - $target }]
      }
      set errors [lsort -real $errors]
      set count [llength $errors]
      if { $count > 0 && [lindex $errors [expr { $count * 9 / 10 }]] - [lindex $errors [expr { $count / 10 }]] < 2.0 * $tolerance } {
        set error [expr { [clock_mean_arrival $flops] - $target }]
        if { abs($error) > $tolerance } {
          lappend units [list $inst $iterm $flops $error]
        }
      } else {
        lappend queue [$output getNet]
      }
    }
  }
  if { $port_name == "core_clk" } {
    foreach inst [$block getInsts] {
      if { [clock_is_gate [[$inst getMaster] getName]] } {
        set flops [clock_branch_flops [$inst findITerm GCLK]]
        if { [llength $flops] > 0 } {
          set error [expr { [clock_mean_arrival $flops] - $target }]
          if { abs($error) > $tolerance } {
            lappend units [list $inst [$inst findITerm CLK] $flops $error]
          }
        }
      }
    }
  }
  return $units
}

# Early branches get delay stages in front of their input, late ones are fed from an earlier tap
# through repeaters. Stage delay is measured on the first early branch of each pass.
proc clock_balance_branches { port_name target master passes } {
  set block [ord::get_db_block]
  for { set pass 0 } { $pass < $passes } { incr pass } {
    clock_upsize_slow $port_name 70.0 $master
    set units [clock_off_branches $port_name $target 10.0]
    set taps [clock_tap_list $port_name 1]
    set ::clock_tap_use [dict create]
    set stage_delay 0.0
    set early 0
    set late 0
    foreach unit $units {
      lassign $unit inst input flops error
      set name "clock_branch_[$inst getId]"
      if { $error < 0 } {
        if { $stage_delay == 0.0 } {
          clock_delay_chain [$input getNet] [list $input] $master 1 "${name}_delay_$pass"
          estimate_parasitics -placement
          set stage_delay [expr { [clock_mean_arrival $flops] - $target - $error }]
          set error [expr { $error + $stage_delay }]
          if { $stage_delay < 2.0 } {
            set stage_delay 0.0
            continue
          }
        }
        set count [expr { int(round(-$error / $stage_delay)) }]
        if { $count > 0 } {
          clock_delay_chain [$input getNet] [list $input] $master $count "${name}_delay_${pass}_more"
        }
        incr early
      } else {
        set feed_stage [$block findInst "${name}_feed_1"]
        set feed $input
        if { $feed_stage != "NULL" } {
          set feed [clock_input_of $feed_stage]
        }
        clock_retap_far $feed $input $flops $target $taps
        clock_feed $input [$feed getNet] "${name}_feed" $master
        incr late
      }
    }
    detailed_placement
    estimate_parasitics -placement
    clock_remove_idle_buffers $port_name
    utl::info FLW 981 [format "%s pass %d: %d early and %d late branches moved, free flops at %.0f ps." \
      $port_name $pass $early $late [clock_mean_arrival [clock_flops_of [clock_free_leaves $port_name]]]]
  }
  clock_upsize_slow $port_name 70.0 $master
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
# under 80 ps. The pass comes before any balance, because each repeater shifts its branch.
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

# BRANCH BALANCE
# The long-wire repeaters delay each branch by its own wire, by up to 300 ps on the way to the
# north-east corner, and the west strip finds no tap in reach that is late enough. Every branch and
# gate still off the mean of the free flops is padded or fed from afar.
set tree_master [[$block findInst clkbuf_0_core_clk_regs] getMaster]
set free_flops [clock_flops_of [clock_free_leaves core_clk]]
set target [clock_mean_arrival $free_flops]
clock_balance_branches core_clk $target $tree_master 7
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
  set ::clock_tap_use [dict create]
  set next_feeds {}
  foreach partition $partitions feed $feeds {
    lassign $partition name iterm buffer insertion
    clock_retap_far $feed [clock_input_of $buffer] [list $iterm] [expr { $core_target - $insertion }] $taps
    lappend next_feeds [clock_feed [clock_input_of $buffer] [$feed getNet] "clock_partition_feed_$name" $tree_master]
  }
  set feeds $next_feeds
  detailed_placement
  estimate_parasitics -placement
  set core_target [clock_mean_arrival $flops]
}

# A pin still early gets delay stages in front of its buffer.
foreach partition $partitions {
  lassign $partition name iterm buffer insertion
  set error [expr { [clock_arrival $iterm] + $insertion - $core_target }]
  if { $error < -15.0 } {
    set input [clock_input_of $buffer]
    clock_delay_chain [$input getNet] [list $input] $tree_master 1 "clock_partition_delay_${name}_0"
    estimate_parasitics -placement
    set stage_delay [expr { [clock_arrival $iterm] + $insertion - $core_target - $error }]
    set count [expr { $stage_delay > 2.0 ? int(round(-($error + $stage_delay) / $stage_delay)) : 0 }]
    if { $count > 0 } {
      clock_delay_chain [$input getNet] [list $input] $tree_master $count "clock_partition_delay_${name}_1"
    }
  }
}
detailed_placement
estimate_parasitics -placement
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
clock_remove_dangling

# SCAN CHAINS IN CLOCK ORDER
# Each of the top's chains is ordered again by the arrival at its leaves (flow/civet_drp/scan.tcl).
source [file join [file dirname [info script]] scan.tcl]
top_scan_reorder 10.0
estimate_parasitics -placement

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
# The chains ordered by clock have links that cross the tree's leaf groups, up to a few hundred um,
# driven by a scan flop's QN. On the second routed top they gave 896 pins over 160 ps, up to 2.74 ns,
# and 34 over their capacitance limit, since nothing repaired them after the reorder. They are
# buffered here, before timing repair, with the margins of the global-route repair.
repair_design_helper
detailed_placement
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
repair_timing_helper -setup

# With the default cap of 20% of the instances the hold repair stopped at RSZ-0060, most of it on scan
# paths between neighbouring flops.
repair_timing_helper -hold -max_buffer_percent 30

# With about 5,600 hold buffers the default reach of 100 rows left some of them unplaced (DPL-0036).
detailed_placement -max_displacement {1500 300}
check_placement -verbose
estimate_parasitics -placement

# SUPPLIES OF THE NEW CELLS
global_connect
