read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# A spot in the channel between u_slice0 and u_slice1, on the row grid
set west [[$block findInst u_slice0] getBBox]
set x [expr { [$west xMax] + [ord::microns_to_dbu 0.540] }]
set y [expr { [$west yMin] + [ord::microns_to_dbu 5.400] }]
set step [ord::microns_to_dbu 1.620]

proc place_cell { name master x y } {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc partition_net { pin } {
  lassign [split $pin /] inst term
  return [[[[ord::get_db_block] findInst $inst] findITerm $term] getNet]
}

# A register that captures a slice output, which the channel may hold
set capture [place_cell channel_capture_reg SDFHx1_ASAP7_75t_L $x $y]
[$capture findITerm D] connect [partition_net {u_slice0/rec_data[11]}]

# A register that drives a slice input through a buffer, which it may hold too
set launch [place_cell channel_launch_reg SDFHx1_ASAP7_75t_L $x [expr { $y + 3 * $step }]]
set repeater [place_cell channel_launch_buf BUFx2_ASAP7_75t_R $x [expr { $y + 4 * $step }]]
set launched [odb::dbNet_create $block channel_launch]
[$launch findITerm QN] connect $launched
[$repeater findITerm A] connect $launched
set credit [[$block findInst u_slice0] findITerm {rec_credit[0]}]
$credit disconnect
set repeated [odb::dbNet_create $block channel_launch_out]
[$repeater findITerm Y] connect $repeated
$credit connect $repeated

# A NAND gate on two slice outputs and the register behind it, which it may not
set nand [place_cell channel_nand NAND2x1_ASAP7_75t_R $x [expr { $y + $step }]]
[$nand findITerm A] connect [partition_net {u_slice0/rec_valid[0]}]
[$nand findITerm B] connect [partition_net {u_slice0/rec_valid[1]}]
set gated [odb::dbNet_create $block channel_nand_out]
[$nand findITerm Y] connect $gated
set register [place_cell channel_gated_reg SDFHx1_ASAP7_75t_L $x [expr { $y + 2 * $step }]]
[$register findITerm D] connect $gated

write_db $::env(BAD_ODB)
