# REPAIR ON EXTRACTED WIRES
# Slew and hold are repaired at the tree and at global routing on estimated
# wires. On the extracted wires of the slice, five pins were up to 9 ps over
# the 160 ps slew limit and two scan links from a QN straight to the next SI
# were 3 ps short of hold at the fast corner. Both are repaired once more on
# the extracted wires, and the nets that changed are routed again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
global_route -start_incremental

# SCAN OUTPUT BUFFERS
# The chains are stitched after the ports were buffered, so each scan_out port
# hangs on the QN net of the last flop of its chain. Each port gets a buffer of
# its own beside its pin.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set count 0
foreach port [$block getBTerms] {
  if { ![string match "scan_out*" [$port getName]] } {
    continue
  }
  set chain_end [$port getNet]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$count"]
  set net [odb::dbNet_create $block "scan_out_buffered_$count"]
  $port disconnect
  $port connect $net
  [$buffer findITerm A] connect $chain_end
  [$buffer findITerm Y] connect $net
  lassign [$port getFirstPinLocation] found x y
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr count
}
utl::info FLW 941 "Buffered $count scan_out ports."

# SLEW AND HOLD
repair_design -slew_margin 10 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental
global_connect

detailed_route {*}$::all_args
