source $::env(FLOW_LIB)/clock.tcl

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The top's trunks run on M4 to M7 and are estimated
# as M5, at 19 ohm/um.
set_wire_rc -clock -layer M5

# PARTITION CLOCKS
# The partitions stay on the tree as macro sinks, so that the tree builder balances the top's flops
# against the insertion delay in their timing models. Their boundary budgets count from that balance.
foreach name {u_slice0 u_slice1 u_slice2 u_slice3 u_switch} {
  set inst [[ord::get_db_block] findInst $name]
  set clock_net [[$inst findITerm core_clk] getNet]
  if { $clock_net == "NULL" } {
    utl::error FLW 944 "$name/core_clk has no clock."
  }
}
