# CORE SIZE
# Scan, the clock tree and hold repair took the cell area to 1.36 times that
# of synthesis by global routing.
set synth_cell_area 3298.3
set cell_growth 1.36
set regfile_area [expr { 8 * 8.36 * 28.0 }]
set utilization 0.46
set core_area [expr { ($synth_cell_area * $cell_growth + $regfile_area) / $utilization }]

# The 28 um register files take the middle of the height. About 1,000 nets
# cross the switch from west to east beside them, on M2 and M4 above and below
# the row and on M6 over it, so the core is 200 rows tall.
set core_height [expr { 200 * 0.27 }]
set core_width [expr { ceil($core_area / $core_height / 0.054) * 0.054 }]
set margin 1.08

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr { 2 * $margin + $core_width }] [expr { 2 * $margin + $core_height }]]
utl::info FLW 920 "Switch core [format %.3f $core_width] x [format %.2f $core_height] um, die $::env(DIE_AREA)."

# SCAN ENABLE
# The functional constraints hold scan_en at 0. The flow leaves it free so
# that the shift paths from each QN to the next SI get hold repair as well.
unset_case_analysis [get_ports scan_en]

# FANOUT LIMIT
# scan_en reaches every flop. With a fanout limit, repair builds a placed tree
# for it instead of a string of buffers along the wire.
set_max_fanout 32 [current_design]
