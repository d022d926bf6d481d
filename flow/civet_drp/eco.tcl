# CLOSING ROUND OF THE TOP
# The top has no SRAM of its own, so no clock leaf is matched. The scan_out
# ports are driven from the last flop of each top chain or from a partition's
# scan_out, and each gets a port buffer.
set eco_leaf_nets {}
set eco_leaf_layer M5
set eco_leaf_slew 70
set eco_buffered_ports scan_out*
set eco_port_buffer BUFx2_ASAP7_75t_L

# REPAIR MARGINS
# Routing every wire again moved setup and hold by up to 20 ps on the front
# end. Hold inside a partition reads up to 6 ps worse under the top than
# alone, which the partitions' own margins hold; the top's paths end at the
# partitions' pins, whose views carry their own clock latency.
set eco_slew_margin 15
set eco_setup_margin 15
set eco_hold_margin 10
