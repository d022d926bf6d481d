read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# Every 6th gate to its SLVT twin, about 5% of the instances
set index 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regexp {^(AND|OR|NAND|NOR|XOR|XNOR|AO|OA)} $name] || [incr index] % 6 } {
    continue
  }
  if { [regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} fast_name] } {
    set fast [[ord::get_db] findMaster $fast_name]
    if { $fast != "NULL" && [$inst swapMaster $fast] } {
      incr swapped
    }
  }
}
puts "swapped $swapped cells to SLVT"

# One SRAM moved a row up
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr { $y + [ord::microns_to_dbu 0.27] }]
    break
  }
}

# One clock leaf wire cut
foreach net [$block getNets] {
  if { [string match clknet_leaf_* [$net getName]] && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    puts "wire of [$net getName] removed"
    break
  }
}
write_db $::env(BAD_ODB)
