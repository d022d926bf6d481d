read_db $::env(GOOD_ODB)
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match clkbuf_* [$inst getName]] } {
    regexp {_ASAP7_75t_\w+$} [[$inst getMaster] getName] flavour
    if { [$inst swapMaster [[ord::get_db] findMaster BUFx2$flavour]] } {
      incr swapped
    }
  }
}
puts "swapped $swapped clock buffers to BUFx2"
write_db $::env(BAD_ODB)
