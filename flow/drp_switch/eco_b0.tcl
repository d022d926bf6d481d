# B0 ROUND ON THE ROUTED A0 FRONT END
# The B0 constraints come from LEVEL_SDC, which the make target points at
# sdc/drp_switch.func.b0.sdc.

# FROZEN CLOCK TREE
source $::env(FLOW_LIB)/eco_freeze.tcl
eco_freeze_clock_tree core_clk

# PARASITICS OF CHANGED NETS
# Nets that repair adds or splits are estimated from their pins, and every other net keeps the
# extraction (EST-0027 otherwise takes them as bare pin loads).
est::set_parasitics_src placement

# REGISTER FILE CLOCK LEAVES
# The leaves keep their A0 wires, so no net is matched.
set eco_leaf_nets {}
set eco_leaf_layer M5
set eco_leaf_slew 70

# OUTPUT PORTS
# A0 buffered every scan_out port.
set eco_buffered_ports scan_out*
set eco_port_buffer BUFx2_ASAP7_75t_L

# SLOW DRIVERS
# Before the round 1,482 pins on 327 nets are over 110 ps. A first start,
# with repair alone, added 480 cells and resized 88, and had 2,059 nets to
# route among 30,047 held wires; it was stopped in its route when memory ran
# short (runs/drp_switch_b0_1.rst). A second changed the drivers of every net
# over 100 ps to SLVT first (397 cells), which routes nothing again; repair
# then put 225 buffers on the 162 nets still over, with 97 hold buffers, and
# with the neighbours across the new cells 1,345 nets were routed in the
# crossbar. The route and its mending passes left shorts, setup at -8.9 ps
# and 159 pins over (runs/drp_switch_b0_2.rst). Of the nets over, 49 are
# stage_code nets driven by INVx1 cells and 39 are driven by OR5 gates, each
# with a single load at the end of a long wire (read from the A0 database
# with the B0 constraints at SS): a stronger driver mends those without a
# new net. A third start sized those drivers up and routed 972 nets, but
# once routed 156 pins on 46 nets stayed over: nets that it routed again,
# longer than repair's estimate, nets into the cells that it sized up, and
# xbar_row output ports, which its sizing did not read, and sign-off found
# every routing and DRC marker of that start (106 and 4) in the crossbar's
# south corner, x 90 to 131 um and y 0 to 12 um, by the port pins of
# read_beat and read_code, next to 30 OR5 gates that it had sized up, some
# of which legalization moved (runs/drp_switch_b0_3.rst). So:
# - the drivers of nets over 90 ps change to SLVT, so that the nets routed
#   again beside the changed cells have stronger drivers too;
# - the drivers of nets still over 110 ps are sized up, output ports
#   included, to 10 ps under the limit where a cell of at most three times
#   the width does it, else to the limit, only where the larger cell fits
#   into the free sites beside it, and no sized cell may push its own input
#   nets over;
# - repair buffers only what is left.
set eco_slew_vt 1
set eco_slew_vt_limit 90
set eco_slew_limit 110
set eco_slew_size 1
set eco_slew_size_width 3.0
set eco_slew_size_margin 10
set eco_slew_size_in_place 1

# SETUP BY THRESHOLD VOLTAGE
# The second start lost 20 ps of setup once the new nets were routed (11.1 ps
# before it, -8.9 ps after), since repair judges a new net by its placement
# estimate. Every cell on a path under 15 ps of setup slack changes to SLVT
# first, which routes nothing again; the share of SLVT cells was 17.9% at
# A0, against the 35% that the specification allows.
set eco_setup_vt_margin 15

# REPAIR MARGINS
# Untouched wires are not routed again, so no slew margin is kept. Setup keeps 5 ps for the routed
# wires of new nets. Hold is met at B0 before the round (+1.3 ps at FF); the
# second start's 97 hold buffers came from a margin of 6 ps, taken for flat
# timing at the top, which can read hold inside a partition a few ps worse
# than the partition alone. This round keeps 3 ps, and flat timing of the
# B0 top judges the rest.
set eco_slew_margin 0
set eco_setup_margin 5
set eco_hold_margin 3

# ROUTING
# The third start's route ended after its 5th iteration with 52 markers,
# still falling (6,622, 1,112, 1,124, 215, 64, 52), at 27 GB; its three
# mending passes, which route the named nets again with the others held,
# went from 75 markers on routed nets to 47, 91 and 252, and the pins over
# the limit rose from 156 to 262. A fourth start let the router run to its
# 10th iteration: its 6th ended with 36 markers at 25 GB, and its 7th, the
# first of the stubborn-tile passes, was killed for memory at 49 GB. So the
# route ends after its 6th iteration.
set eco_route_end_iter 6
