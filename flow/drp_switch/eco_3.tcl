# THIRD ROUND
# The tree and the wires of the second round stay. The round mends the pool
# read select nets of lanes 1 and 2 and routes only the nets that it changes.
set eco_leaf_nets {}
set eco_leaf_layer M5
set eco_leaf_slew 70
set eco_buffered_ports scan_out*
set eco_port_buffer BUFx2_ASAP7_75t_L

# LONG DATA WIRES
# Both nets cross about half the partition from the allocator to the lane
# logic west of the register files. The lane 2 net is driven by a BUFx24
# that switches in 20 ps and the lane 1 net by a BUFx6f at 56 ps, while their
# far loads see 162 to 166 ps, so the wire sets the slew and a stronger or
# SLVT driver would not mend it.
set eco_wire_repeater BUFx12f_ASAP7_75t_L

# REPAIR MARGINS
# Wires that stay are not routed again, so slew and slack move only on the
# nets that the round changes. With no setup margin the round read -0.3 ps
# once its 91 nets were routed, so setup keeps 5 ps. Flat timing at the top
# reads hold inside a partition up to 6 ps worse than the partition alone.
set eco_slew_margin 0
set eco_setup_margin 5
set eco_hold_margin 6

# PARASITICS OF CHANGED NETS
# Without an estimate source the resizer takes each net that it adds or
# splits as a bare pin load (EST-0027), so repair sees those paths too fast:
# the front end's second round repaired setup to +15 ps and read -17.1 ps
# once its new nets were routed. With placement as the source it estimates
# exactly those nets from their pins, and every other net keeps the
# extraction.
est::set_parasitics_src placement
