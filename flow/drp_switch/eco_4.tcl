# FOURTH ROUND
# The tree of the third round stays but for two clock sinks.
# After the third round the project's clock-slew check read 81.6 ps at SS at
# clock_split_buffer_1/A, over the 80 ps limit: the first round put that
# split buffer at the centre of the sinks that it took over, 81 um
# (Manhattan) from the BUFx24 that drives its input. This round moves it
# halfway back toward that driver.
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
# The moved buffer changes the arrival at its nine sinks by a few
# picoseconds, which repair reads from the new placement. Every wire is
# routed again (below), which moves slack on every net, so setup keeps 10 ps,
# hold 8 ps and slew 5 ps.
set eco_slew_margin 5
set eco_setup_margin 10
set eco_hold_margin 8

# PARASITICS OF CHANGED NETS
# New and changed nets are estimated from placement, every other net keeps
# the extraction (see the second round).
est::set_parasitics_src placement

# ROUTING
# Sign-off's routing check found markers on port nets and on nets of the
# second round after the third round's mending passes (shorts between
# neighbouring input port nets, end-of-line spacing on M2), which three
# kinds of mending pass moved from one net to the next without clearing
# them (runs/drp_switch_eco_5.rst). A0 freezes nothing, so this last round
# routes every wire again on its guides, as the first round did, which
# ended with no marker.
set eco_reroute_all 1
