# EDITS OF THE TOP'S THIRD B0 ROUND (eco_b0_3.tcl)

# HOLD AT THE LANE INPUTS BEHIND U_SLICE0
# Flat timing of the second round read these pins under 1 ps of hold at FF
# (-0.65 ps at worst). Each gets one BUFx2 of about 8 ps at FF in front of
# it, next to the pin, where its setup slack in the stage's own timing has
# room for the buffer's delay at SS; with less than 25 ps the round stops.
set hold_pins {
  {g_lane[0].u_lane.in_data[14]$_DFF_P_/D}
  {g_lane[0].u_lane.in_data[20]$_DFF_P_/D}
  {g_lane[0].u_lane.in_data[9]$_DFF_P_/D}
  {g_lane[0].u_lane.in_data[25]$_DFF_P_/D}
  {g_lane[0].u_lane.in_data[29]$_DFF_P_/D}
  {g_lane[0].u_lane.in_data[30]$_DFF_P_/D}
  {g_lane[0].u_lane.in_data[16]$_DFF_P_/D}
  {g_lane[3].u_lane.in_data[37]$_DFF_P_/D}
}
set index 0
foreach name $hold_pins {
  set pin [get_pins $name]
  if { [llength $pin] != 1 } {
    utl::error FLW 1011 "No pin $name."
  }
  set setup [get_property $pin slack_max]
  if { ![string is double -strict $setup] || $setup < 25 } {
    utl::error FLW 1012 "$name has $setup ps of setup slack, too little for a hold buffer."
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_hold_b0_3_$index -net_name eco_hold_b0_3_net_$index
  utl::info FLW 1013 [format "%s: setup %.1f ps, hold %.1f ps here, one hold buffer." $name $setup \
    [get_property $pin slack_min]]
  incr index
}
