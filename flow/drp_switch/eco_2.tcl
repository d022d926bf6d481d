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
