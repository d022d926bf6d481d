# SCAN PORTS MOVED TO THE CHANNELS' ENDS
# The top's second closing round applies the pin plan of scan_pins.tcl to a top whose floorplan put the
# partitions' scan ports on the north and south edges, with scan_en among them. Each such port loses the
# buffers between it and its partition pin, which led up the rowless channels between the slices, and
# its net then joins the port and the partition pin directly. The pin plan then places the ports, and the long hops (eco.tcl)
# and repair buffer the new nets along the channels. On a top built with the current pin plan every
# port already stands where the plan puts it, and no port is moved.
source $::env(FLOW_LIB)/floorplan.tcl
source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] scan_pins.tcl]

proc scan_port_buffer { inst } {
  set master [$inst getMaster]
  if { ![regexp {^(BUF|HB)} [$master getName]] } {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      incr inputs
    } elseif { [$iterm isOutputSignal] } {
      incr outputs
    }
  }
  return [expr { $inputs == 1 && $outputs == 1 }]
}

proc scan_port_pin { inst direction } {
  foreach iterm [$inst getITerms] {
    if { $direction == "input" && [$iterm isInputSignal] || $direction == "output" && [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# The partition pin at the far end of a scan port's buffers, and the buffers on the way: {iterm buffers}
proc scan_port_trace { bterm } {
  set net [$bterm getNet]
  set buffers {}
  while { $net != "NULL" } {
    if { [$bterm getIoType] == "OUTPUT" } {
      set next [$net getFirstOutput]
      if { $next == "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2 } {
        return {}
      }
    } else {
      set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
      if { [llength $loads] != 1 || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2 } {
        return {}
      }
      set next [lindex $loads 0]
    }
    set inst [$next getInst]
    if { [[$inst getMaster] isBlock] } {
      return [list $next $buffers]
    }
    if { ![scan_port_buffer $inst] } {
      return {}
    }
    lappend buffers $inst
    set net [[scan_port_pin $inst [expr { [$bterm getIoType] == "OUTPUT" ? "input" : "output" }]] getNet]
  }
  return {}
}

set outline [top_outline]
set block [ord::get_db_block]
set chains {}
set removed 0
set moved_nets {}
foreach bterm [$block getBTerms] {
  if { ![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]] } {
    continue
  }
  set trace [scan_port_trace $bterm]
  if { [llength $trace] == 0 } {
    continue
  }
  lassign $trace partition_pin buffers
  lassign [$partition_pin getAvgXY] - x y
  lappend chains [list [$bterm getName] [[$partition_pin getInst] getName] $x]
  if { [llength $buffers] == 0 } {
    continue
  }
  # The port joins the partition pin's net (an output) or the pin joins the port's net (an input).
  set dead_nets {}
  foreach buffer $buffers {
    foreach iterm [$buffer getITerms] {
      if { [$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial] } {
        lappend dead_nets [$iterm getNet]
      }
    }
  }
  if { [$bterm getIoType] == "OUTPUT" } {
    set keep [$partition_pin getNet]
    $bterm disconnect
    foreach buffer $buffers {
      odb::dbInst_destroy $buffer
    }
    $bterm connect $keep
  } else {
    set keep [$bterm getNet]
    $partition_pin disconnect
    foreach buffer $buffers {
      odb::dbInst_destroy $buffer
    }
    $partition_pin connect $keep
  }
  foreach net [lsort -unique $dead_nets] {
    if { $net != $keep && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }
  if { [$keep getWire] != "NULL" } {
    odb::dbWire_destroy [$keep getWire]
  }
  incr removed [llength $buffers]
}
utl::info FLW 966 "[llength $chains] scan ports of partitions, $removed buffers between them and their pins removed."
place_scan_ports_at_channels $chains $outline
place_scan_enable $outline

# Each moved port's net is routed again from its new pin: its wire goes, and the global router, which
# does not follow a pin that moves, learns of the change from one of its cells' pins leaving the net and
# joining it again.
foreach chain $chains {
  set net [[$block findBTerm [lindex $chain 0]] getNet]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
