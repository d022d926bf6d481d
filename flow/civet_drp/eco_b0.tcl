# B0 ROUND ON THE ROUTED A0 TOP
# The B0 constraints come from LEVEL_SDC, which the make target points at
# sdc/civet_drp.func.b0.sdc. The partitions are read through their B0 views.

# FROZEN CLOCK TREES
source $::env(FLOW_LIB)/eco_freeze.tcl
eco_freeze_clock_tree {core_clk cfg_clk}

# PARASITICS OF CHANGED NETS
est::set_parasitics_src placement

# CLOCK LEAVES AND PORTS
# The top has no SRAM of its own. Every scan_out port is driven through a port buffer.
set eco_leaf_nets {}
set eco_leaf_layer M5
set eco_leaf_slew 70
set eco_buffered_ports scan_out*
set eco_port_buffer BUFx2_ASAP7_75t_L

# SLOW DRIVERS
# Judged against the B0 constraints, the routed A0 top of the earlier base
# flow had 560 pins over 110 ps at SS (sign-off's electrical group). As on
# the partitions' rounds, the drivers of nets over 100 ps change to SLVT first,
# which routes nothing again, the drivers of nets still over are sized up
# where that mends them, and repair buffers only what is left.
set eco_slew_vt 1
set eco_slew_vt_limit 100
set eco_slew_limit 110
set eco_slew_size 1
set eco_slew_size_width 3.0

# HOLD AT THE LOADS THAT REPAIR LEAVES
# Repair adds no buffer in front of some endpoints (RSZ-0064), a partition's
# scan_in pin among them. Each endpoint under 1 ps of hold slack after repair
# gets buffers of about 8 ps at FF next to its pin, where its setup slack is
# at least 100 ps. Hold buffers were 9.92% of the top's cell area at A0 on
# the earlier base flow, against the 10% that the specification allows, so
# repair keeps only 1 ps of hold margin; flat timing of the B0 top judges the
# rest (the third round).
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_hold_step 8
set eco_hold_pin_margin 1

# REPAIR MARGINS
# Untouched wires are not routed again, so no slew margin is kept. Setup keeps 5 ps for the routed
# wires of new nets.
set eco_slew_margin 0
set eco_setup_margin 5
set eco_hold_margin 1

# ROUTING
# The first start's incremental route on 4 threads grew past 22.7 GB with 421
# nets to route, and was killed for memory beside the front end's route
# (runs/civet_drp_b0_1.rst). A second start on 2 threads, alone on the
# machine, held 22.4 GB as well, and took 11 minutes for its first
# iteration and more than 11 for its second, so the thread count does not
# bound the top's route memory; it runs on the stage's 4 and needs the
# machine to itself.
# A third start, alone on the machine on 4 threads, routed its 421 nets in
# 18 minutes: 20 markers after the 4th iteration and 16 after the 5th, the
# first stubborn-tile pass, which took the router from 23 to 47.8 GB, the
# machine's whole memory (runs/civet_drp_b0_2.rst). The route therefore
# ends after its 4th iteration, as the second round's does (12.8 GB), and the
# mending passes take the markers that stay.
set eco_route_end_iter 4
