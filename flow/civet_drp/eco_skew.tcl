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
# and clock gates are left out. Hold repair, which follows in the round,
# takes the hold that the later clock costs at the register's own inputs.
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
  return [list $clock [expr { $latency - [mean_clock_arrival $clock slow] }]]
}

proc eco_skew_edit {} {
  foreach name { eco_skew_buffer eco_skew_slack eco_skew_target eco_skew_step eco_skew_step_late
                 eco_skew_max_buffers eco_skew_out_margin eco_skew_max_registers eco_skew_window } {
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
eco_skew_edit
