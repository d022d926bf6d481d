# EDITS OF THE TOP'S SECOND B0 ROUND (eco_b0_2.tcl)

# THE SHORT UNDER A CLOCK LEAF
# The first round's repair buffer wire23752 stands at (376.596, 108.27) um
# with its output pin under a held M2 wire of the leaf
# clknet_3_0__leaf_g_lane[5].u_lane.g_entry[6].u_entry_gate.gated_clk, which
# runs from x = 376.416 to 377.190 um along the row's top edge; every access
# to the pin shorted to it. The clock wire stays, so the buffer moves 1.296 um
# (24 sites) west, clear of it, and legalization takes it to the nearest free
# site; its two nets are routed again.
set block [ord::get_db_block]
set moved [$block findInst wire23752]
if { $moved == "NULL" } {
  utl::error FLW 1006 "The first round's buffer wire23752 is not in the database."
}
lassign [$moved getLocation] x y
$moved setLocation [expr { $x - [ord::microns_to_dbu 1.296] }] $y
utl::info FLW 1007 [format "wire23752 moved from (%.3f, %.3f) to (%.3f, %.3f) um." [ord::dbu_to_microns $x] \
  [ord::dbu_to_microns $y] {*}[lmap value [$moved getLocation] { ord::dbu_to_microns $value }]]

# HOLD BEHIND S_AXIS_TVALID
# Sign-off reads u_input.beat_number[0] 1.3 ps short of hold at FF, where the
# stage's own timing, which takes the input port's budget from the clock at
# the port, reads it met. One BUFx2 of about 8 ps at FF goes in front of its
# D pin, next to the pin, where its setup slack has room for the buffer's
# delay at SS; with less than 25 ps the round stops.
set pin [get_pins {u_input.beat_number[0]$_SDFFE_PP0P_/D}]
if { [llength $pin] != 1 } {
  utl::error FLW 1008 "No pin u_input.beat_number\[0\]/D."
}
set setup [get_property $pin slack_max]
if { ![string is double -strict $setup] || $setup < 25 } {
  utl::error FLW 1009 "u_input.beat_number\[0\]/D has $setup ps of setup slack, too little for a hold buffer."
}
lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins $pin \
  -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
  -buffer_name eco_hold_b0_2_0 -net_name eco_hold_b0_2_net_0
utl::info FLW 1010 [format "u_input.beat_number\[0\]/D: setup %.1f ps, one hold buffer." $setup]
