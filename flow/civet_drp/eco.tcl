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
# The new nets are known to repair from placement only, so slew keeps 10 ps
# and setup 10 ps. Flat timing of the fourth routed top read hold at FF
# 12.1 ps short at a register-block flop, so hold keeps 10 ps. Routing every
# wire again (below) moved the front end's slack by up to 20 ps, mostly on
# new nets, which these margins cover once the repair is read from the
# routed wires.
set eco_slew_margin 10
set eco_setup_margin 10
set eco_hold_margin 10

# ROUTING
# A0 freezes nothing. The round repairs long chain links and scan port nets
# that cross the whole top, so nearly every kept wire would lie near a net to
# route, and held as obstructions such wires took the front end's
# incremental route to 26 GB on a smaller level. Every wire is
# therefore routed again on the guides that it has, as the top's detailed
# route did (42 minutes and 23 GB on 12 threads on the fifth top).
set eco_reroute_all 1

# PARASITICS OF CHANGED NETS
# Without an estimate source the resizer takes each net that it adds or
# splits as a bare pin load (EST-0027), so repair sees those paths too fast:
# the front end's second round repaired setup to +15 ps and read -17.1 ps
# once its new nets were routed. With placement as the source it estimates
# exactly those nets from their pins, and every other net keeps the
# extraction.
est::set_parasitics_src placement
