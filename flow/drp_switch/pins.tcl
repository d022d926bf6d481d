source $::env(FLOW_LIB)/floorplan.tcl

set block [ord::get_db_block]
set die_north [ord::dbu_to_microns [[$block getDieArea] yMax]]

# BEATS FROM THE TOP INPUT STAGE
# West edge on M4, lane by lane, with the beat fields and the credit after lane 7.
set beat_pins {}
for { set lane 0 } { $lane < 8 } { incr lane } {
  lappend beat_pins "beat_keep\[$lane\]"
  lappend beat_pins {*}[bus_bits beat_code [expr { 32 * $lane }] 32]
}
lappend beat_pins beat_valid {*}[bus_bits beat_index 0 24] beat_credit
set beat_start [expr { ($die_north - [llength $beat_pins] * 0.096) / 2 }]
set beat_start [expr { 0.012 + 0.048 * round(($beat_start - 0.012) / 0.048) }]
place_pin_row $beat_pins west M4 $beat_start 0.096

# CROSSBAR OUTPUTS AND CREDITS
# Each slice's pins lie opposite that slice's xbar pins, in the same order and
# at the same 0.384 um pitch. The top lines up the west edges of the switch and
# of slices 0 and 2, and puts slices 1 and 3 on the first point of its 0.432 um
# grid within 12 um east of a 168.588 um slice, which is 180.576 um further on.
# Both numbers must follow the slice outline.
proc slice_pins { slice } {
  set pins {}
  foreach bank {0 1} {
    set bank_index [expr { 2 * $slice + $bank }]
    lappend pins "xbar_valid\[$bank_index\]"
    lappend pins {*}[bus_bits xbar_code [expr { 32 * $bank_index }] 32]
    lappend pins {*}[bus_bits xbar_row [expr { 27 * $bank_index }] 27]
    lappend pins "xbar_credit\[$bank_index\]"
  }
  return $pins
}
set slice_width 168.588
set slice_step 180.576
place_pin_row [slice_pins 0] north M5 4.812 0.384
place_pin_row [slice_pins 1] north M5 [expr { $slice_step + 4.812 }] 0.384
place_pin_row [slice_pins 2] south M5 4.812 0.384
place_pin_row [slice_pins 3] south M5 [expr { $slice_step + 4.812 }] 0.384

# CLOCK, RESET AND SCAN ENABLE
# Near the middle of the north edge, under the channel between slices 0 and 1
# where the top brings these nets down, which also keeps the scan_en tree short.
set control_pins [list core_clk core_rst scan_en]
set channel_middle [expr { ($slice_width + $slice_step) / 2 }]
set control_start [expr { $channel_middle - [llength $control_pins] * 0.384 / 2 }]
set control_start [expr { 0.012 + 0.048 * round(($control_start - 0.012) / 0.048) }]
place_pin_row $control_pins north M5 $control_start 0.384

# SCAN PORTS
place_scan_ports north M5 24
