# SECOND ROUND
# It reads the first round's routed database (a0_1) and writes a0. The clock
# nets were split in the first round, so this round keeps the tree and
# repairs setup, slew and hold on the routed wires of the first.
set eco_leaf_nets {}
set eco_leaf_layer M5
set eco_leaf_slew 70
set eco_buffered_ports scan_out*
set eco_port_buffer BUFx2_ASAP7_75t_L

# REPAIR MARGINS
# Every wire is routed again (below): in the earlier make of these rounds, a
# last round of this kind read setup +10.2 ps in repair and +11.1 ps after
# its route (runs/drp_switch_eco_5.rst, fourth round), so setup keeps 10 ps,
# hold 8 ps and slew 5 ps.
set eco_slew_margin 5
set eco_setup_margin 10
set eco_hold_margin 8

# CLOCK SINKS AND SPLIT BUFFERS
# After the first run of this round, sign-off read 62.9 ps at TT, against
# 60 ps, at the clock pin of g_lane[2].u_lane/free_map[60], 76 um from the
# driver of its leaf, and the clock input of the first round's split buffer
# clock_split_buffer_1 read 83.3 ps at SS, against the 80 ps of the project's
# clock-slew check; the earlier make of these rounds met the same two
# (runs/drp_switch_eco_5.rst, fourth round). Registers over 60 um from
# their leaf's driver move to the nearest leaf of the same level, and clock
# buffers whose input reads over 70 ps at SS are pulled halfway toward their
# driver (the next, clock_split_buffer_2, read 74.9 ps).
set eco_clock_far_sinks 60
set eco_clock_pull_slew 70

# LONG DATA WIRES
# After the first run of this round, sign-off read 2 pins over 160 ps at
# every corner, on one net: u_xbar/net11501, from a BUFx16f whose output
# switches in 13.6 ps to two loads about 100 um west (25.8 fF of wire), at
# 170.2 ps at u_xbar/_4429_/A at SS. Repair found the net and added nothing;
# the first round had left it over too. Such a net gets a repeater halfway
# to its far loads.
set eco_wire_repeater BUFx12f_ASAP7_75t_L

# PARASITICS OF CHANGED NETS
# Without an estimate source the resizer takes each net that it adds or
# splits as a bare pin load (EST-0027), so repair sees those paths too fast.
# With placement as the source it estimates exactly those nets from their
# pins, and every other net keeps the extraction.
est::set_parasitics_src placement

# ROUTING
# A0 freezes nothing, so this round routes every wire again on the guides
# that it has, as the first round did. A first run that routed the whole
# level globally again as well read setup -102 ps and hold -44.7 ps at FF
# after its route, where its repair had read +10.3 ps of setup: a clock leaf
# of 12 sinks, whose wires the global router had laid again, reached 55 fF
# and 189.5 ps of slew at its far sink.
set eco_reroute_all 1
