# CORE SIZE
set synth_cell_area 2047.3
set cell_growth 1.25
set ram_area [expr { 8 * 16.72 * 42.0 }]
set utilization 0.52
set core_area [expr { ($synth_cell_area * $cell_growth + $ram_area) / $utilization }]

set core_height [expr { 350 * 0.27 }]
set core_width [expr { ceil($core_area / $core_height / 0.054) * 0.054 }]
set margin 1.08

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr { 2 * $margin + $core_width }] [expr { 2 * $margin + $core_height }]]
utl::info FLW 920 "Slice core [format %.3f $core_width] x [format %.2f $core_height] um, die $::env(DIE_AREA)."

# SCAN ENABLE
# The functional constraints hold scan_en at 0. The flow leaves it free so
# that the shift paths from each QN to the next SI get hold repair as well.
unset_case_analysis [get_ports scan_en]

# FANOUT LIMIT
# scan_en reaches every flop. With a fanout limit, repair builds a placed tree
# for it instead of a string of buffers along the wire.
set_max_fanout 32 [current_design]
