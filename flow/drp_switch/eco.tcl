# REGISTER FILE CLOCK LEAVES
# The register file clock pins lie beside the rows, so their leaves are short
# and keep the layers that they have. No leaf is matched.
set eco_leaf_nets {}
set eco_leaf_layer M5
set eco_leaf_slew 70

# LONG CLOCK NETS
# Branches of the register tree that cross the register file row reach up to
# 138 ps of slew at their leaf buffers. Each branch over this figure is split
# in two before the logic is repaired.
set eco_clock_slew 70

# OUTPUT PORTS
# The scan chains are stitched after the ports are buffered, so the chain ends
# drive their scan_out ports directly.
set eco_buffered_ports scan_out*
set eco_port_buffer BUFx2_ASAP7_75t_L

# REPAIR MARGINS
# Setup missed by 13 ps after detailed routing, on the pool read select.
# Flat timing at the top reads hold inside a partition up to 6 ps worse than
# the partition alone.
set eco_slew_margin 10
set eco_setup_margin 10
set eco_hold_margin 6


# ROUTING
# This round splits clock nets, so the tree changes anyway, and A0 freezes
# nothing. Held as obstructions, the 27,395 kept wires near its 1,688 nets to
# route took the incremental route to 26 GB on 4 threads and its rule check
# past the machine's 47 GB (runs/make_signoff_2.rst). Every wire is therefore
# routed again on the guides that it has, which took 13 GB in the stage
# before.
set eco_reroute_all 1

# PARASITICS OF CHANGED NETS
# Without an estimate source the resizer takes each net that it adds or
# splits as a bare pin load (EST-0027): this round's repair read setup at
# +11 ps, and -24.3 ps once its new nets were routed. With placement as the
# source it estimates exactly those nets from their pins, and every other net
# keeps the extraction.
est::set_parasitics_src placement
