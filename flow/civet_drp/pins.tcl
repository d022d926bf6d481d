source $::env(FLOW_LIB)/floorplan.tcl
source [file join [file dirname [info script]] outline.tcl]

set outline [top_outline]
set die_width [dict get $outline die_width]
set die_height [dict get $outline die_height]
set places [dict get $outline places]

# Pins on the west and east edges are on M4 and on the north and south edges on M5, both at
# 0.012 + 0.048 k um (on_track, in scan_pins.tcl with the scan pin plan).
source [file join [file dirname [info script]] scan_pins.tcl]

# STREAM ON THE WEST EDGE
# Lane 0 is northmost, and the stream is centred on the switch, whose lane inputs enter from the west.
set stream_pins {}
for { set lane 7 } { $lane >= 0 } { incr lane -1 } {
  lappend stream_pins {*}[bus_bits s_axis_tdata [expr { 32 * $lane }] 32]
  lappend stream_pins {*}[bus_bits s_axis_tkeep [expr { 4 * $lane }] 4]
  if { $lane == 4 } {
    lappend stream_pins s_axis_tvalid s_axis_tlast s_axis_tready
  }
}
set stream_pitch 0.384
lassign [dict get $places u_switch] switch_x switch_y
set switch_middle [expr { $switch_y + [dict get $outline switch_height] / 2 }]
set stream_start [on_track [expr { $switch_middle - [llength $stream_pins] * $stream_pitch / 2 }]]
place_pin_row $stream_pins west M4 $stream_start $stream_pitch

# RECORD LANES ON THE EAST EDGE
# Lanes 0 to 3 leave from the north half and lanes 4 to 7 from the south half, lane 0 northmost. Each
# half is centred on the channel that carries its records east, as far as the half allows.
set record_pitch 0.288
proc lane_pins { lanes } {
  set pins {}
  foreach lane $lanes {
    lappend pins "m_rec_ready\[$lane\]" {*}[bus_bits m_rec_data [expr { 80 * $lane }] 80] "m_rec_valid\[$lane\]"
  }
  return $pins
}

lassign [dict get $places u_slice0] slice0_x slice0_y
set north_channel [expr { ($switch_y + [dict get $outline switch_height] + $slice0_y) / 2 }]
set north_pins [lane_pins {3 2 1 0}]
set north_span [expr { [llength $north_pins] * $record_pitch }]
set north_start [expr { max($die_height / 2 + 2.0, $north_channel - $north_span / 2) }]
set north_start [expr { min($north_start, $die_height - 2.0 - $north_span) }]
place_pin_row $north_pins east M4 [on_track $north_start] $record_pitch

lassign [dict get $places u_slice2] slice2_x slice2_y
set south_channel [expr { ($slice2_y + [dict get $outline slice_height] + $switch_y) / 2 }]
set south_pins [lane_pins {7 6 5 4}]
set south_span [expr { [llength $south_pins] * $record_pitch }]
set south_start [expr { min($die_height / 2 - 2.0 - $south_span, $south_channel - $south_span / 2) }]
set south_start [expr { max($south_start, 2.0) }]
place_pin_row $south_pins east M4 [on_track $south_start] $record_pitch

# Both clocks, both resets and the chunk end sit between the halves. The core clock runs west from here
# to the hub of its tree east of the switch (the plan, Top clock distribution).
set middle_pins [list core_rst_n core_clk cfg_rst_n cfg_clk m_rec_chunk_done]
place_pin_row $middle_pins east M4 [on_track [expr { $die_height / 2 - 2 * 0.768 }]] 0.768

# REGISTER BLOCK ON THE NORTH EDGE
set axil_pins {}
lappend axil_pins {*}[bus_bits s_axil_awaddr 0 12] s_axil_awvalid s_axil_awready
lappend axil_pins {*}[bus_bits s_axil_wdata 0 32] {*}[bus_bits s_axil_wstrb 0 4] s_axil_wvalid s_axil_wready
lappend axil_pins {*}[bus_bits s_axil_bresp 0 2] s_axil_bvalid s_axil_bready
lappend axil_pins {*}[bus_bits s_axil_araddr 0 12] s_axil_arvalid s_axil_arready
lappend axil_pins {*}[bus_bits s_axil_rdata 0 32] {*}[bus_bits s_axil_rresp 0 2] s_axil_rvalid s_axil_rready
set axil_pitch 0.192
set axil_start [expr { $die_width - 2.0 - [llength $axil_pins] * $axil_pitch }]
place_pin_row $axil_pins north M5 [on_track $axil_start] $axil_pitch

# SCAN
# The partitions' chains come out at the channels' ends on the west and east edges (scan_pins.tcl), and
# scan_en on the south edge over the channel between the south slices. The top's own chains stay in
# their region (scan.tcl): four come out on the west edge below the stream for the input stage, the rest
# on the east edge below the record lanes. The partitions are not placed yet, so a partition pin's
# position along its channel comes from the plan of places and its abstract.
set block [ord::get_db_block]
set partition_scan {}
set own_scan {}
for { set chain 0 } { $chain < [llength [get_ports scan_in*]] } { incr chain } {
  set partition_pins {}
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set net [[$block findBTerm $port] getNet]
    if { $net == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if { [dict exists $places $name] } {
        set box [[$iterm getMTerm] getBBox]
        set x [expr { [ord::microns_to_dbu [lindex [dict get $places $name] 0]] + ([$box xMin] + [$box xMax]) / 2 }]
        lappend partition_pins [list $port $name $x]
      }
    }
  }
  if { [llength $partition_pins] == 2 } {
    lappend partition_scan {*}$partition_pins
  } else {
    lappend own_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
place_scan_ports_at_channels $partition_scan $outline

place_scan_enable $outline

set west_scan [lrange $own_scan 0 7]
set east_scan [lrange $own_scan 8 end]
place_pin_row $west_scan west M4 [on_track [expr { $stream_start - 2.0 - [llength $west_scan] * $stream_pitch }]] $stream_pitch
place_pin_row $east_scan east M4 [on_track 2.0] $record_pitch
utl::info FLW 949 [format "Scan pins: %d at the channels' ends, scan_en south, %d west, %d east." \
  [llength $partition_scan] [llength $west_scan] [llength $east_scan]]
