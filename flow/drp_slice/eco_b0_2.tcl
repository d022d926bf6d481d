# SECOND B0 ROUND OF THE SLICE
# It reads the first round's routed database (b0_1) and writes b0.
# The B0 constraints come from LEVEL_SDC, which the make target points at
# sdc/drp_slice.func.b0.sdc.

# FROZEN CLOCK TREE
source $::env(FLOW_LIB)/eco_freeze.tcl
eco_freeze_clock_tree core_clk

# PARASITICS OF CHANGED NETS
# The stage annotates every net from its own extraction. Without an estimate
# source the resizer takes each net that it adds or splits as a bare pin load
# (EST-0027), so hold and setup repair see those paths too fast. With
# placement as the source it estimates exactly those nets from their pins,
# and every other net keeps the extraction.
est::set_parasitics_src placement

# SRAM CLOCK LEAVES
# The leaves keep the M5 runs that A0 gave them. No net is matched, so the
# stage writes no new guides.
set eco_leaf_nets {}
set eco_leaf_layer M5
set eco_leaf_slew 70

# OUTPUT PORTS
# A0 buffered every scan_out port, so no buffer is added.
set eco_buffered_ports scan_out*
set eco_port_buffer BUFx2_ASAP7_75t_L

# REPAIR MARGINS
# The first round, with no slew margin and 1 ps of hold margin, read 57 pins
# over 110 ps, setup +1.1 ps and hold -0.3 ps at FF on one endpoint once its
# nets were routed: the router makes the new nets longer than their
# placement estimate. After its mending passes 48 pins stayed over, up to
# 121.8 ps, all SRAM write-data and address pins, at the end of wires that
# run up the pin channel beside the SRAM. This round repairs on those routed
# wires.
# - A first try with 10 ps of slew margin and 3 ps of hold margin found 206
#   nets over 100 ps and 125 hold endpoints under 3 ps, and added 473 cells,
#   which with the first round's 286 would have passed the 4% of the A0
#   instances (658); it was stopped before its route.
# - A second, with 3 ps and 1 ps, added 87 cells and resized 4, and its
#   incremental route, with 14,727 wires held as obstructions near its 414
#   nets, grew to 49 GB and was killed for memory.
# The drivers of slow nets therefore first change to SLVT, which keeps
# their footprint and pins and so routes nothing again, and repair then
# buffers only the nets that stay over, with no slew margin.
# - A third try swapped the drivers of the nets over 110 ps and left 6 pins
#   over in its own timing once routed; the global router destroyed the
#   clock wires of the two scan flops among them, which the stage now keeps.
# - A fourth, with 3 ps of slew margin, added 71 cells and had 367 nets to
#   route with 14,683 held wires as obstructions; it was stopped at 16 GB
#   beside the top's route, since the second try had grown to 49 GB with as
#   many.
# - A fifth, as the third, routed 51 nets in 20 GB; sign-off read 8 pins up
#   to 110.9 ps, slack met, and its touched-instance check found the clock
#   nets of the two swapped scan flops changed.
# This round swaps the drivers of every net over 100 ps, scan flops and
# clock gates aside (the don't-use list), and repairs with no margin.
set eco_slew_vt 1
set eco_slew_vt_limit 100
set eco_slew_limit 110
set eco_slew_margin 0
set eco_setup_margin 5
set eco_hold_margin 1

# ROUTING
# Only the touched nets are routed again. Every other wire, clock and supply
# wires included, stays as A0 has it.
set eco_reroute_all 0
