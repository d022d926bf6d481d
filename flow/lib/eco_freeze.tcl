# FROZEN CLOCK TREE
# Every net from the clock ports through buffers, inverters and clock gates is kept, and so are the
# buffers and inverters on them. The clock gates and flops need no mark, because the flow's don't-use
# list leaves repair no other ICG or SDF master for them. A mark on a sink would stop repair from
# buffering its data pins (RSZ-3006 on an SRAM data input).
proc eco_freeze_clock_tree { ports } {
  set block [ord::get_db_block]
  set pending {}
  foreach port $ports {
    lappend pending [[$block findBTerm $port] getNet]
  }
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
}
