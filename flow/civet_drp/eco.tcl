# FIRST CLOSING ROUND OF THE TOP
# It reads the routed base database and writes a0_1. The top has no SRAM of
# its own, so no clock leaf is matched. The scan_out ports are driven from
# the last flop of each top chain or from a partition's scan_out, and each
# gets a port buffer.
set eco_leaf_nets {}
set eco_leaf_layer M5
set eco_leaf_slew 70
set eco_buffered_ports scan_out*
set eco_port_buffer BUFx2_ASAP7_75t_L

# REPAIR MARGINS
# The new nets are known to repair from placement only, and every wire is
# routed again (below), which moved the front end's slack by up to 20 ps,
# mostly on new nets; slew and setup keep 10 ps. The hold buffers are near
# their share of the cell area (9.92% on the top of the earlier base flow,
# against under 10%), so hold keeps 5 ps.
set eco_slew_margin 10
set eco_setup_margin 10
set eco_hold_margin 5

# HOLD AT THE LOADS THAT REPAIR LEAVES
# Repair leaves some endpoints under its margin with no buffer added
# (RSZ-0064), on nets from input ports among them; each gets BUFx2 cells in
# front of its pin, counted at 8 ps each (the cell gives about 10 ps at FF
# with its short wire).
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_hold_step 8

# PARASITICS OF CHANGED NETS
# Without an estimate source the resizer takes each net that it adds or
# splits as a bare pin load (EST-0027), so repair sees those paths too fast:
# the front end's first round repaired setup to +11 ps and read -24.3 ps
# once its new nets were routed. With placement as the source it estimates
# exactly those nets from their pins, and every other net keeps the
# extraction.
est::set_parasitics_src placement

# ROUTING
# A0 freezes nothing. Repair in an incremental global-routing session
# stopped with GRT-0703 (no route segment at a pin position) on the top's
# databases whose wires had all been routed again, and on the front end's,
# so the round routes the whole top globally again once its cells are
# placed, and every wire in detail (the base flow's detailed route took 79
# minutes and 22 GB on 8 threads).
set eco_reroute_all 1
set eco_global_route 1
