read_db $::env(GOOD_ODB)
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if { [regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} fast_name] } {
    set fast [[ord::get_db] findMaster $fast_name]
    if { $fast != "NULL" && [$inst swapMaster $fast] } {
      incr swapped
    }
  }
}
puts "swapped $swapped cells to SLVT"
write_db $::env(BAD_ODB)
