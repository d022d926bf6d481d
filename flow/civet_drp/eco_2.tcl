# SECOND CLOSING ROUND OF THE TOP
# It reads the first round's routed database (a0_1) and writes a0. Another
# whole-level route would move slack again, and repair in an incremental
# global-routing session stops with GRT-0703 on such databases, so this
# round runs no repair: before the global router's session it
# - changes to SLVT the cells of every path under 10 ps of setup slack, and
#   the drivers of nets over the slew limit, which keeps their footprint and
#   pins and routes nothing again;
# - puts hold buffers in front of every endpoint under 3 ps of hold slack
#   whose setup has room;
# and routes only the nets of the new buffers, with every other wire kept.
source [file join [file dirname [info script]] eco.tcl]
set eco_setup_vt_margin 10
set eco_slew_vt 1
set eco_repair 0
set eco_hold_margin 3
set eco_reroute_all 0
set eco_global_route 0
set eco_route_end_iter 4
set eco_slew_size 1
set eco_slew_size_width 3.0
