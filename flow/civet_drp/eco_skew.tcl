# USEFUL SKEW AT THE TOP'S SLOW REGISTERS
# An edit script of the top's closing rounds (eco_edit_script), sourced by
# the ECO stage (flow/lib/eco.tcl) in the global router's session, before
# repair. The top's worst setup paths end at registers whose own outputs
# have hundreds of ps to spare: on the first closing round's database the
# path from s_axis_tvalid to u_sequencer.state[0] read -14.3 ps, while every
# path from that register read +301 ps, and its clock came 70 ps before that
# of the register that the ports' budgets count from (an analysis session on
# that database). The data path crosses the whole top through repeaters that
# repair has already placed, so the capture clock comes later instead.
#
# Each register endpoint under eco_skew_slack ps of setup slack, whose worst
# path from its outputs keeps at least eco_skew_out_margin ps after the
# added delay, gets as many clock buffers (eco_skew_buffer) in front of its
# clock pin as bring it to eco_skew_target ps, at most eco_skew_max_buffers,
# one after another beside the register, counted at eco_skew_step ps each at
# the slow corner. Endpoints nearer to zero are left to repair. The insert_buffer -load_pins
# way is the one that the tree builder leaves to useful skew, since it ignores
# set_clock_latency on pins. At most eco_skew_max_registers registers change;
# ports, partitions' pins and clock gates are left out. Hold repair, which
# follows in the round, takes the hold that the later clock costs at the
# register's own inputs.
#
# The edit runs in a procedure of its own, so that its names do not take
# those of the stage around it.
proc eco_skew_edit {} {
  foreach name { eco_skew_buffer eco_skew_slack eco_skew_target eco_skew_step eco_skew_max_buffers
                 eco_skew_out_margin eco_skew_max_registers } {
    if { ![uplevel 1 [list info exists $name]] } {
      utl::error FLW 1020 "The useful-skew edit needs $name."
    }
    set $name [uplevel 1 [list set $name]]
  }
  if { [[ord::get_db] findMaster $eco_skew_buffer] == "NULL" } {
    utl::error FLW 1020 "The useful-skew edit's buffer $eco_skew_buffer is not in the library."
  }
  set skew_clock_nets [dict create]
  foreach net [sta::find_all_clk_nets] {
    dict set skew_clock_nets [$net getName] 1
  }
  set skew_registers [dict create]
  foreach path [find_timing_paths -corner slow -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $eco_skew_slack] {
    set end_pin [get_property $path endpoint]
    set db_pin [sta::sta_to_db_pin $end_pin]
    if { $db_pin == "NULL" } {
      continue
    }
    set inst [$db_pin getInst]
    if { [[$inst getMaster] getType] != "CORE" || [string match ICG* [[$inst getMaster] getName]]
         || [dict exists $skew_registers [$inst getName]] } {
      continue
    }
    set clock_iterm [$inst findITerm CLK]
    if { $clock_iterm == "NULL" || [$clock_iterm getNet] == "NULL"
         || ![dict exists $skew_clock_nets [[$clock_iterm getNet] getName]] } {
      continue
    }
    dict set skew_registers [$inst getName] [list [get_property $path slack] $clock_iterm]
  }
  set skew_changed 0
  dict for { name entry } $skew_registers {
    lassign $entry slack clock_iterm
    if { $skew_changed >= $eco_skew_max_registers } {
      utl::info FLW 1021 [format "%s: %.1f ps, left, since %d registers have changed." $name $slack $skew_changed]
      continue
    }
    set buffers [expr { int(ceil(($eco_skew_target - $slack) / double($eco_skew_step))) }]
    if { $buffers > $eco_skew_max_buffers } {
      utl::info FLW 1021 [format "%s: %.1f ps needs %d buffers, more than %d; left." $name $slack $buffers \
        $eco_skew_max_buffers]
      continue
    }
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set out_slack 1e9
    foreach path [find_timing_paths -corner slow -path_delay max -from $outputs -group_path_count 1] {
      set out_slack [expr { min($out_slack, [get_property $path slack]) }]
    }
    set added [expr { $buffers * $eco_skew_step }]
    if { $out_slack - $added < $eco_skew_out_margin } {
      utl::info FLW 1021 [format "%s: %.1f ps, but its outputs keep %.1f ps; left." $name $slack $out_slack]
      continue
    }
    set clock_pin [get_pins $name/CLK]
    set before [get_property $clock_pin arrival_max_rise]
    lassign [[$clock_iterm getInst] getLocation] x y
    for { set k 0 } { $k < $buffers } { incr k } {
      set net [get_nets -of_objects $clock_pin]
      insert_buffer -buffer_cell $eco_skew_buffer -net $net -load_pins $clock_pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_skew_${skew_changed}_$k -net_name eco_skew_net_${skew_changed}_$k
    }
    set after [get_property $clock_pin arrival_max_rise]
    utl::info FLW 1022 [format "%s: setup %.1f ps, outputs %.1f ps; %d clock buffers, clock %.1f ps later." \
      $name $slack $out_slack $buffers [expr { $after - $before }]]
    incr skew_changed
  }
  utl::info FLW 1022 "$skew_changed registers got a later clock."
}
eco_skew_edit
