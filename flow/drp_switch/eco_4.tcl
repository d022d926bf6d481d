# FOURTH ROUND
# The tree and the wires of the third round stay but for two clock sinks.
# After the third round the project's clock-slew check read 81.6 ps at SS at
# clock_split_buffer_1/A, over the 80 ps limit: the first round put that
# split buffer at the centre of the sinks that it took over, 81 um
# (Manhattan) from the BUFx24 that drives its input. This round moves it
# halfway back toward that driver and routes only the nets that it changes,
# the clock nets among them.
set eco_leaf_nets {}
set eco_leaf_layer M5
set eco_leaf_slew 70
set eco_buffered_ports scan_out*
set eco_port_buffer BUFx2_ASAP7_75t_L
set eco_clock_pull {clock_split_buffer_1}

# A FAR LEAF SINK
# Sign-off read 61.9 ps at TT, against its 60 ps, at the clock pin of
# g_lane[2].u_lane/free_map[60], the one sink of clknet_leaf_52_core_clk_regs
# at x 82.7 um while its driver and 22 other sinks stand at x 155 to 168 um.
# The register goes to the leaf whose driver is the nearest.
set eco_clock_moves [list {g_lane\[2\].u_lane/free_map\[60\]$_SDFF_PP1_}]

# REPAIR MARGINS
# As in the third round: the moved buffer changes the arrival at its nine
# sinks by a few picoseconds, which repair reads from the new placement.
set eco_slew_margin 0
set eco_setup_margin 5
set eco_hold_margin 6

# PARASITICS OF CHANGED NETS
# New and changed nets are estimated from placement, every other net keeps
# the extraction (see the second round).
est::set_parasitics_src placement

# ROUTING
set eco_reroute_all 0
