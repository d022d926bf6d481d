# USEFUL SKEW AT THE TOP'S SLOW REGISTERS
# An edit script of the top's closing rounds (eco_edit_script), sourced by
# the ECO stage (flow/lib/eco.tcl) in the global router's session, before
# repair. The top's worst setup paths end at registers whose own outputs
# have hundreds of ps to spare: on the first closing round's database the
# path from s_axis_tvalid to u_sequencer.state[0] read -14.3 ps, while every
# path from that register read +301 ps (an analysis session on that
# database). The data path crosses the whole top through repeaters that
# repair has already placed, so the capture clock comes later instead.
#
# Each register endpoint under eco_skew_slack ps of setup slack, whose worst
# path from its outputs keeps at least eco_skew_out_margin ps after the
# added delay, gets as many clock buffers (eco_skew_buffer) in front of its
# clock pin as bring it to eco_skew_target ps, at most eco_skew_max_buffers,
# one after another beside the register, counted at eco_skew_step ps each at
# the slow corner. The insert_buffer -load_pins way is the one that the tree
# builder leaves to useful skew, since it ignores set_clock_latency on pins.
# At most eco_skew_max_registers registers change; ports, partitions' pins
# and clock gates are left out. A register whose inputs keep less hold slack
# than the added delay and eco_skew_hold_margin is left too: in the top's
# first closing round of the fifth make signoff, 32 registers of the input
# stage took a later clock, hold repair then found 416 endpoints, and setup
# repair strung rebuffers on the stream nets that they share with the
# registers that kept their clock, which read down to -35.7 ps after the
# route.
#
# Sign-off holds every register on a port path within 5% of the period
# (45.45 ps) of the mean clock arrival (clocks group, port skew), and the
# registers of the top's worst paths are such registers: u_sequencer.state[0]
# captures s_axis_tvalid. Each register therefore keeps its latency, midway
# between early and late as sign-off's own SDC helpers count it, at most
# eco_skew_window ps after its clock's mean at the slow corner, each buffer
# counted at eco_skew_step_late ps for that, more than one gave (a second
# BUFx4 gave more than the first, 25.3 against 20.4 ps, so the one before
# is no guide); a register that ends over the window all the same is named
# in a warning.
#
# The edit runs in procedures of its own, so that its names do not take
# those of the stage around it.

# The clock of a register's clock pin, and the pin's latency at the slow
# corner less that clock's mean, in ps.
proc eco_skew_offset { pin } {
  # The helper reads the arrivals that the timer holds, so the timer first
  # takes in the buffers just added, as the helper's own callers do.
  sta::worst_slack_cmd max
  set latencies [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if { [dict size $latencies] != 1 } {
    utl::error FLW 1020 "[get_full_name $pin] has [dict size $latencies] clocks."
  }
  set clock [lindex [dict keys $latencies] 0]
  if { ![dict exists $latencies $clock slow] } {
    utl::error FLW 1020 "[get_full_name $pin] has no latency at the slow corner."
  }
  set latency [sta::time_sta_ui [dict get $latencies $clock slow]]
  # The mean spans every register of the clock, so it is measured once for each clock and edit:
  # one register more or less moves it by a thousandth of its change.
  if { ![dict exists $::eco_skew_means $clock] } {
    dict set ::eco_skew_means $clock [mean_clock_arrival $clock slow]
  }
  return [list $clock [expr { $latency - [dict get $::eco_skew_means $clock] }]]
}

# LATE PORT REGISTERS TO AN EARLIER LEAF
# The top's base flow clocks three registers of the record lanes 48.5 to
# 54.7 ps after the mean (an analysis session on its routed base), over the
# 45.45 ps of port skew: two input registers of lane 4 in the south channel
# on the east group's leaf 76, which reaches them last, and one behind a
# single-sink wire buffer of the tree. Each register that stands on a port
# path and whose clock is over eco_port_window ps from its clock's mean
# moves to the nearest clock net within eco_port_reach um whose driver, a
# clock buffer that drives registers, reads within eco_port_window less
# 10 ps of the mean, and which hangs on the same port's ungated tree
# (eco_clock_root); a register with none, or behind a clock gate, is named in
# a warning. Port paths
# are those from the inputs, but scan_en, which the round's constraints leave
# free and sign-off's modes hold, and those to the outputs. A register that
# the useful-skew edit below has given a later clock, and that edit's own
# clock nets, are left out; with eco_port_window at eco_skew_window the
# moves take only what that edit would not have made.
# The clock port from which a clock net is reached through buffers alone, or
# an empty string where its drivers take in a clock gate, an inverter or any
# other cell: a register may move only between nets of one port's ungated
# tree, since a gated net would stop its clock and an inverted one shift it by
# half a period. (An analysis session on the slice's tree database, with a
# rule that took any buffer-driven net, moved input registers onto a leaf
# behind a FIFO entry's clock gate.)
proc eco_clock_root { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] == "INPUT" } {
          return [$bterm getName]
        }
      }
      return ""
    }
    set inst [$driver getInst]
    if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
      return ""
    }
    set input [$inst findITerm A]
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The window of one clock, from eco_port_window, which gives one for each
# clock by name, since sign-off's port skew is 5% of each clock's period.
proc eco_port_window_of { windows clock } {
  if { ![dict exists $windows $clock] } {
    utl::error FLW 1024 "eco_port_window gives no window for $clock."
  }
  return [dict get $windows $clock]
}

proc eco_port_skew_moves {} {
  foreach name { eco_port_window eco_port_reach eco_port_clock_buffer } {
    if { ![uplevel 1 [list info exists $name]] } {
      utl::error FLW 1024 "The port-skew moves need $name."
    }
    set $name [uplevel 1 [list set $name]]
  }
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if { [get_full_name $port] != "scan_en" } {
      lappend inputs $port
    }
  }
  set registers [dict create]
  foreach pin [concat [get_fanout -flat -endpoints_only -from $inputs] \
                 [get_fanin -flat -startpoints_only -to [all_outputs]]] {
    set db_pin [sta::sta_to_db_pin $pin]
    if { $db_pin != "NULL" && [[[$db_pin getInst] getMaster] getType] == "CORE" } {
      dict set registers [[$db_pin getInst] getName] 1
    }
  }
  set late {}
  dict for { name - } $registers {
    set inst [$block findInst $name]
    set clock_iterm [$inst findITerm CLK]
    if { $clock_iterm == "NULL" || [$clock_iterm getNet] == "NULL"
         || [string match ICG* [[$inst getMaster] getName]]
         || [string match eco_skew_net_* [[$clock_iterm getNet] getName]] } {
      continue
    }
    lassign [eco_skew_offset [get_pins $name/CLK]] clock offset
    if { $offset > [eco_port_window_of $eco_port_window $clock] } {
      set root [eco_clock_root [$clock_iterm getNet]]
      if { $root == "" } {
        utl::warn FLW 1028 [format "%s: clock %.1f ps from the mean of %s, behind a clock gate or an inverter,\
 left where it is." $name $offset $clock]
        continue
      }
      lappend late [list $name $clock $offset $root]
    }
  }
  utl::info FLW 1025 "[llength $late] of [dict size $registers] port registers over their window\
 ($eco_port_window ps) from their clock's mean."
  if { [llength $late] == 0 } {
    return
  }
  # Clock nets driven by a clock buffer that drives registers, with that buffer's place and the
  # offset of its output from the mean
  set leaves {}
  foreach net [sta::find_all_clk_nets] {
    set driver NULL
    set drives_register 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [[$iterm getMTerm] getName] == "CLK"
                 && ![string match ICG* [[[$iterm getInst] getMaster] getName]] } {
        set drives_register 1
      }
    }
    if { $driver == "NULL" || !$drives_register || [string match eco_skew_* [[$driver getInst] getName]]
         || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set driver_name [[$driver getInst] getName]/[[$driver getMTerm] getName]
    set root [eco_clock_root $net]
    if { $root == "" } {
      continue
    }
    lassign [eco_skew_offset [get_pins $driver_name]] clock offset
    lassign [[$driver getInst] getLocation] x y
    lappend leaves [list $net $clock $offset $x $y $root]
  }
  set reach [ord::microns_to_dbu $eco_port_reach]
  set moves {}
  set redrive [dict create]
  foreach entry $late {
    lassign $entry name clock offset root
    set inst [$block findInst $name]
    set clock_iterm [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    set best NULL
    set best_distance 1e12
    foreach leaf $leaves {
      lassign $leaf net leaf_clock leaf_offset leaf_x leaf_y leaf_root
      set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
      if { $leaf_clock != $clock || $leaf_root != $root || $distance >= $best_distance
           || $net == [$clock_iterm getNet]
           || abs($leaf_offset) > [eco_port_window_of $eco_port_window $clock] - 10 } {
        continue
      }
      set best $leaf
      set best_distance $distance
    }
    if { $best == "NULL" || $best_distance > $reach } {
      utl::info FLW 1026 [format "%s: clock %.1f ps from the mean of %s, and no clock net within %.1f um\
 reads within %.1f ps of it (the nearest that does: %s); to be driven again." $name $offset $clock \
        $eco_port_reach [expr { [eco_port_window_of $eco_port_window $clock] - 10 }] [expr { $best == "NULL" ? "none" : \
        [format "%s at %.1f um" [[lindex $best 0] getName] [ord::dbu_to_microns $best_distance]] }]]
      dict lappend redrive [[$clock_iterm getNet] getName] [list $name $offset]
      continue
    }
    lappend moves [list $name $offset $best $best_distance]
  }

  # DRIVEN AGAIN FROM ONE LEVEL UP
  # The registers with no such leaf near them hang, with their leaf's own
  # input, on a small buffer of their own beside them (eco_port_clock_buffer). On
  # the base flow's tree database the east group's westmost leaf, a BUFx24
  # with 14 sinks across 35 um of the south channel, took 36 ps from its
  # input to its output, while a buffer with two or three sinks close by
  # takes about half of that. The leaf's input net is one level up the same
  # ungated tree, and a leaf that drives no more sinks than the registers to
  # move is left, since its own buffer is then no slower than the new one.
  set count 0
  set regrafts {}
  dict for { leaf_name entries } $redrive {
    set leaf_net [$block findNet $leaf_name]
    set driver NULL
    set sinks 0
    foreach iterm [$leaf_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } else {
        incr sinks
      }
    }
    set input [expr { $driver == "NULL" ? "NULL" : [[$driver getInst] findITerm A] }]
    if { $input == "NULL" || [$input getNet] == "NULL" || $sinks <= [llength $entries]
         || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
      utl::warn FLW 1029 "[join [lmap entry $entries { lindex $entry 0 }] {, }]: their clock net $leaf_name\
 has no buffer to go round; left where they are."
      continue
    }
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach entry $entries {
      set inst [$block findInst [lindex $entry 0]]
      lappend pins [get_pins [lindex $entry 0]/CLK]
      lassign [$inst getLocation] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set x [expr { $sum_x / [llength $entries] }]
    set y [expr { $sum_y / [llength $entries] }]
    insert_buffer -buffer_cell $eco_port_clock_buffer -net [get_nets -of_objects [lindex $pins 0]] \
      -load_pins $pins -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_port_clock_$count -net_name eco_port_clock_net_$count
    set new_driver NULL
    foreach iterm [[[[$block findInst [lindex $entries 0 0]] findITerm CLK] getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set new_driver $iterm
      }
    }
    lappend regrafts [list [[$new_driver getInst] getName] [$input getNet] $entries]
    incr count
  }

  # NETS CHANGED BY ODB
  # Once the timer has run, insert_buffer stops with EST-0104 (inconsistent
  # parasitics state) on a net whose pins odb has changed (an analysis
  # session on the base flow's tree database), so every buffer is inserted
  # first, each new buffer then takes its input from one level up, and the
  # moves follow. The useful-skew edit leaves the registers on nets changed so
  # (::eco_port_touched).
  set ::eco_port_touched [dict create]
  foreach regraft $regrafts {
    lassign $regraft buffer_name parent entries
    set input [[$block findInst $buffer_name] findITerm A]
    dict set ::eco_port_touched [[$input getNet] getName] 1
    dict set ::eco_port_touched [$parent getName] 1
    $input disconnect
    $input connect $parent
  }
  set moved 0
  foreach move $moves {
    lassign $move name offset best distance
    lassign $best net - leaf_offset
    set clock_iterm [[$block findInst $name] findITerm CLK]
    set old_net [[$clock_iterm getNet] getName]
    dict set ::eco_port_touched $old_net 1
    dict set ::eco_port_touched [$net getName] 1
    $clock_iterm disconnect
    $clock_iterm connect $net
    lassign [eco_skew_offset [get_pins $name/CLK]] clock new_offset
    utl::info FLW 1027 [format "%s: clock moved from %s (%.1f ps from the mean) to %s (%.1f ps at its driver,\
 %.1f um away), now %.1f ps." $name $old_net $offset [$net getName] $leaf_offset \
      [ord::dbu_to_microns $distance] $new_offset]
    incr moved
  }
  utl::info FLW 1027 "$moved port registers moved to an earlier clock net."
  foreach regraft $regrafts {
    lassign $regraft buffer_name parent entries
    foreach entry $entries {
      lassign $entry name offset
      lassign [eco_skew_offset [get_pins $name/CLK]] clock new_offset
      utl::info FLW 1030 [format "%s: clock %.1f ps from the mean of %s, %.1f before, driven from %s by %s." \
        $name $new_offset $clock $offset [$parent getName] $buffer_name]
      if { $new_offset > [eco_port_window_of $eco_port_window $clock] } {
        utl::warn FLW 1031 [format "%s: clock %.1f ps from the mean of %s, still over %.1f ps." $name \
          $new_offset $clock [eco_port_window_of $eco_port_window $clock]]
      }
    }
  }
  utl::info FLW 1030 "$count clock buffers added for late port registers."
}

proc eco_skew_edit {} {
  foreach name { eco_skew_buffer eco_skew_slack eco_skew_target eco_skew_step eco_skew_step_late
                 eco_skew_max_buffers eco_skew_out_margin eco_skew_hold_margin eco_skew_max_registers
                 eco_skew_window } {
    if { ![uplevel 1 [list info exists $name]] } {
      utl::error FLW 1020 "The useful-skew edit needs $name."
    }
    set $name [uplevel 1 [list set $name]]
  }
  if { [[ord::get_db] findMaster $eco_skew_buffer] == "NULL" } {
    utl::error FLW 1020 "The useful-skew edit's buffer $eco_skew_buffer is not in the library."
  }
  set clock_nets [dict create]
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
  }
  set registers [dict create]
  foreach path [find_timing_paths -corner slow -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $eco_skew_slack] {
    set db_pin [sta::sta_to_db_pin [get_property $path endpoint]]
    if { $db_pin == "NULL" } {
      continue
    }
    set inst [$db_pin getInst]
    if { [[$inst getMaster] getType] != "CORE" || [string match ICG* [[$inst getMaster] getName]]
         || [dict exists $registers [$inst getName]] } {
      continue
    }
    set clock_iterm [$inst findITerm CLK]
    if { $clock_iterm == "NULL" || [$clock_iterm getNet] == "NULL"
         || ![dict exists $clock_nets [[$clock_iterm getNet] getName]] } {
      continue
    }
    if { [info exists ::eco_port_touched] && [dict exists $::eco_port_touched [[$clock_iterm getNet] getName]] } {
      utl::info FLW 1021 [format "%s: %.1f ps, but its clock net was changed by the port-skew moves; left." \
        [$inst getName] [get_property $path slack]]
      continue
    }
    dict set registers [$inst getName] [list [get_property $path slack] $clock_iterm]
  }
  set changed 0
  dict for { name entry } $registers {
    lassign $entry slack clock_iterm
    if { $changed >= $eco_skew_max_registers } {
      utl::info FLW 1021 [format "%s: %.1f ps, left, since %d registers have changed." $name $slack $changed]
      continue
    }
    set buffers [expr { int(ceil(($eco_skew_target - $slack) / double($eco_skew_step))) }]
    if { $buffers > $eco_skew_max_buffers } {
      utl::info FLW 1021 [format "%s: %.1f ps needs %d buffers, more than %d; left." $name $slack $buffers \
        $eco_skew_max_buffers]
      continue
    }
    set out_slack 1e9
    foreach path [find_timing_paths -corner slow -path_delay max -group_path_count 1 \
                    -from [get_pins -of_objects [get_cells $name] -filter "direction == output"]] {
      set out_slack [expr { min($out_slack, [get_property $path slack]) }]
    }
    if { $out_slack - $buffers * $eco_skew_step < $eco_skew_out_margin } {
      utl::info FLW 1021 [format "%s: %.1f ps, but its outputs keep %.1f ps; left." $name $slack $out_slack]
      continue
    }
    # A later clock costs the register's own hold checks what it gives its
    # setup, so a register whose inputs lack that much hold slack (each buffer
    # counted at its slow-corner step, more than it gives at the fast corner)
    # is left, rather than have hold repair buffer its input nets.
    set hold_slack 1e9
    foreach path [find_timing_paths -path_delay min -group_path_count 1 \
                    -to [get_pins -of_objects [get_cells $name] -filter "direction == input"]] {
      set hold_slack [expr { min($hold_slack, [get_property $path slack]) }]
    }
    if { $hold_slack - $buffers * $eco_skew_step < $eco_skew_hold_margin } {
      utl::info FLW 1021 [format "%s: %.1f ps, but its inputs keep %.1f ps of hold; left." $name $slack $hold_slack]
      continue
    }
    set clock_pin [get_pins $name/CLK]
    lassign [eco_skew_offset $clock_pin] clock offset
    if { $offset + $eco_skew_step_late > $eco_skew_window } {
      utl::info FLW 1021 [format "%s: %.1f ps, but its clock is %.1f ps from the mean of %s; left." $name $slack \
        $offset $clock]
      continue
    }
    set before [get_property $clock_pin arrival_max_rise]
    lassign [[$clock_iterm getInst] getLocation] x y
    set new_offset $offset
    set inserted 0
    while { $inserted < $buffers && $new_offset + $eco_skew_step_late <= $eco_skew_window } {
      insert_buffer -buffer_cell $eco_skew_buffer -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_skew_${changed}_$inserted -net_name eco_skew_net_${changed}_$inserted
      incr inserted
      lassign [eco_skew_offset $clock_pin] clock new_offset
    }
    set after [get_property $clock_pin arrival_max_rise]
    utl::info FLW 1022 [format "%s: setup %.1f ps, outputs %.1f ps; %d clock buffers, clock %.1f ps later,\
 %.1f ps from the mean of %s (%.1f before)." $name $slack $out_slack $inserted [expr { $after - $before }] \
      $new_offset $clock $offset]
    if { $new_offset > $eco_skew_window } {
      utl::warn FLW 1023 [format "%s: clock %.1f ps from the mean of %s, over the window of %.1f ps." $name \
        $new_offset $clock $eco_skew_window]
    }
    incr changed
  }
  utl::info FLW 1022 "$changed registers got a later clock."
}
set ::eco_skew_means [dict create]
eco_port_skew_moves
set ::eco_skew_means [dict create]
eco_skew_edit
