# SECOND ROUND
# The clock nets were split in the first round, so this round keeps the tree
# and repairs setup, slew and hold on the routed wires of the first.
set eco_leaf_nets {}
set eco_leaf_layer M5
set eco_leaf_slew 70
set eco_buffered_ports scan_out*
set eco_port_buffer BUFx2_ASAP7_75t_L
set eco_slew_margin 10
# Routing every wire again moved setup and hold by up to 20 ps in the first
# round, part of it on the new clock nets, which had no wires during repair.
set eco_setup_margin 15
set eco_hold_margin 10


# ROUTING
# Only the nets that this round changes are routed again. Routing every wire
# again in the first round moved setup from its repaired +10 ps to -38.8 ps,
# so this round repairs on the routed wires of the first and keeps them.
set eco_reroute_all 0

# PARASITICS OF CHANGED NETS
# Without an estimate source the resizer takes each net that it adds or
# splits as a bare pin load (EST-0027), so repair sees those paths too fast:
# the front end's second round repaired setup to +15 ps and read -17.1 ps
# once its new nets were routed. With placement as the source it estimates
# exactly those nets from their pins, and every other net keeps the
# extraction.
est::set_parasitics_src placement
