# SECOND CLOSING ROUND OF THE TOP
# It reads the first round's routed database (a0_1) and writes a0_2. On the
# top of the current base flow, the first round's repair read setup +3.7 ps
# and its route -13.0 ps (the round's own timing): the worst path runs from
# s_axis_tvalid through two gates in the west strip and then five BUFx12f
# stages (two of them hop repeaters) that take 295 ps across the top to
# u_sequencer.state[0]. Another whole-level route would move slack again, so
# this round repairs on the first round's routed wires and routes only the
# nets that it changes, with every other wire kept. Setup repair removes no
# buffer in such a session (the ECO stage, GRT-0703).
source [file join [file dirname [info script]] eco.tcl]

# THRESHOLD VOLTAGES FIRST
# Before the global router's session, the cells of every path under 10 ps of
# setup slack and the drivers of nets over the slew limit change to SLVT,
# which keeps their footprint and pins and routes nothing again; repair then
# buffers and sizes what is left.
set eco_setup_vt_margin 10
set eco_slew_vt 1

# PARASITICS OF CHANGED NETS
# Changed nets are estimated from placement (eco.tcl), which reads a net
# split by a buffer as its straight distance, while the nets that cross the
# top run round the partitions: on the first round's database, the slew
# repair's 5 buffers alone took the worst setup slack from -14.3 to -1.0 ps
# in the repair's own timing (an analysis session on that database), and
# this round read +2.2 ps in repair and -12.9 ps after its route. Two other
# runs did no better: one that estimated changed nets from their global
# routes (est::set_parasitics_src global_routing) stopped at the start of
# repair with RSZ-0074 (the global route of net10140 reached 1 of its 22
# pins), and one with 25 ps of setup margin and no threshold-voltage swaps
# before the session read +5.1 ps in repair and -14.8 ps, with 8 pins over
# the slew limit, after its route.

# REPAIR MARGINS
# Only the changed nets are routed, so setup keeps 5 ps for their wires and
# slew 5 ps; hold keeps 3 ps, since the hold buffers are near their share of
# the cell area.
set eco_slew_margin 5
set eco_setup_margin 5
set eco_hold_margin 3

# ROUTING
# Only the changed nets and those whose pin access the router needs are
# routed. The top's incremental route went from 23 to 47.8 GB in its first
# stubborn-tile pass, its 5th iteration (runs/civet_drp_b0_2.rst), so it
# ends after its 4th, and the mending passes take the markers that stay.
set eco_reroute_all 0
set eco_global_route 0
set eco_route_end_iter 4
