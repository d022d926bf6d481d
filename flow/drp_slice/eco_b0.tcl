# B0 ROUND ON THE ROUTED A0 SLICE
# The B0 constraints come from LEVEL_SDC, which the make target points at
# sdc/drp_slice.func.b0.sdc.

# FROZEN CLOCK TREE
# Every net from core_clk through buffers, inverters and clock gates is kept,
# and so are the buffers and inverters on them. The clock gates and flops
# need no mark, because the flow's don't-use list leaves repair no other
# ICG or SDF master for them. A mark on a sink would stop repair from
# buffering its data pins (RSZ-3006 on an SRAM data input).
set block [ord::get_db_block]
set pending [list [[$block findBTerm core_clk] getNet]]
set clock_nets [dict create]
set clock_cells [dict create]
while { [llength $pending] } {
  set pending [lassign $pending net]
  if { [dict exists $clock_nets [$net getName]] } {
    continue
  }
  dict set clock_nets [$net getName] 1
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if { ![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|ICG)} $master_name] } {
      continue
    }
    if { ![string match ICG* $master_name] } {
      $inst setDoNotTouch 1
      dict set clock_cells [$inst getName] 1
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        lappend pending [$output getNet]
      }
    }
  }
}
utl::info FLW 995 "Kept [dict size $clock_nets] clock nets and [dict size $clock_cells] clock buffers."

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
# Untouched nets keep their wires, so a slew margin would only repair nets
# that already meet 110 ps (373 nets at 10% against 147 over the limit).
# Setup keeps 5 ps for the routed wires of the new nets, which repair knows
# only from placement, and no endpoint lies below that today. Flat timing of
# the A0 top reads hold inside every slice copy within 0.01 ps of the slice
# alone, so hold keeps 1 ps only, for nets that the router takes up again.
set eco_slew_margin 0
set eco_setup_margin 5
set eco_hold_margin 1

# ROUTING
# Only the touched nets are routed again. Every other wire, clock and supply
# wires included, stays as A0 has it.
set eco_reroute_all 0
