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
# Wires that stay are not routed again, so slew and slack move only on the nets that the round changes.
# The new nets are known to repair from placement only, so slew keeps 10 ps and setup 5 ps. Flat timing
# of the fourth routed top read hold at FF 12.1 ps short at a register-block flop, so hold keeps 10 ps.
set eco_slew_margin 10
set eco_setup_margin 5
set eco_hold_margin 10
