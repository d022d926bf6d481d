source $::env(FLOW_LIB)/floorplan.tcl

# All pins are on the south edge, on M5, facing the switch. The south slices
# at the top are this master mirrored in X, which keeps every x position.

# CODES FROM THE SWITCH
# Same order and pitch as the switch's pins for this slice, so the top wires run straight.
set xbar_pins {}
foreach bank {0 1} {
  lappend xbar_pins "xbar_valid\[$bank\]"
  lappend xbar_pins {*}[bus_bits xbar_code [expr { 32 * $bank }] 32]
  lappend xbar_pins {*}[bus_bits xbar_row [expr { 27 * $bank }] 27]
  lappend xbar_pins "xbar_credit\[$bank\]"
}
place_pin_row $xbar_pins south M5 4.812 0.384

# CLOCK, RESET AND CONTROL
# In the middle of the edge, to keep the scan_en tree short.
set die_east [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
set control_pins [list core_clk core_rst ctl_epoch_advance ctl_done scan_en]
set control_start [expr { ($die_east - [llength $control_pins] * 0.384) / 2 }]
set control_start [expr { 0.012 + 0.048 * round(($control_start - 0.012) / 0.048) }]
place_pin_row $control_pins south M5 $control_start 0.384

# RECORDS TO THE TOP
set rec_pins {}
foreach bank {0 1} {
  lappend rec_pins "rec_valid\[$bank\]"
  lappend rec_pins {*}[bus_bits rec_data [expr { 80 * $bank }] 80]
  lappend rec_pins "rec_credit\[$bank\]"
}
set rec_start [expr { $die_east - 4.8 - [llength $rec_pins] * 0.288 }]
set rec_start [expr { 0.012 + 0.048 * round(($rec_start - 0.012) / 0.048) }]
place_pin_row $rec_pins south M5 $rec_start 0.288

# SCAN PORTS
place_scan_ports south M5 16
