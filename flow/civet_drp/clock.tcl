source $::env(FLOW_LIB)/clock.tcl

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The top's trunks run on M4 to M7 and are estimated
# as M5, at 19 ohm/um.
set_wire_rc -clock -layer M5

# PARTITION CLOCKS
# The partition clock pins are taken off the net before the tree is built. On the tree builder's macro
# tree they were balanced by the insertion delay and pin load of their views, and the switch view of
# its placed database (862 ps, 1,966 fF) pulled the whole tree to 2.3 ns. cts_repair.tcl gives each
# pin a buffer of its own, tapped so that the partition's registers meet the top's flops.
foreach name {u_slice0 u_slice1 u_slice2 u_slice3 u_switch} {
  set inst [[ord::get_db_block] findInst $name]
  set clock_net [[$inst findITerm core_clk] getNet]
  if { $clock_net == "NULL" } {
    utl::error FLW 944 "$name/core_clk has no clock."
  }
}
clock_detach_macros drp_slice core_clk
clock_detach_macros drp_switch core_clk
