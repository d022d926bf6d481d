# NETS THAT CARRY A PORT'S NAME
# When the resizer buffers a net that reaches an output port, the port can end on a new net while the
# net that bears its name stays inside, between two buffers. The netlist then writes the inner net under
# the port's name, which gives the port two drivers (the fourth routed top, scan_out[3], whose inner net
# also fed the record registers of lane 0). Such an inner net is renamed.
proc port_net_names { } {
  set block [ord::get_db_block]
  set renamed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$block findNet $name]
    if { $net == "NULL" || $net == [$bterm getNet] } {
      continue
    }
    set base "[regsub -all {[][]} $name _]inner"
    set new $base
    set index 0
    while { [$block findNet $new] != "NULL" } {
      set new "${base}_[incr index]"
    }
    $net rename $new
    utl::info FLW 922 "Net $name is not on port $name; renamed $new."
    incr renamed
  }
  return $renamed
}
