# FLOPS AND CHAIN NETS

proc scan_flops { block } {
  set flops {}
  foreach inst [$block getInsts] {
    if { [string match "SDFH*" [[$inst getMaster] getName]] } {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan_port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 901 "Scan port $name is missing."
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc scan_output_net { block inst } {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $qn connect $net
  }
  return $net
}

# SWAP FLOPS FOR SCAN FLOPS

# Each DFFHQNx<n> becomes SDFHx<n> of its own Vt. swapMaster refuses masters
# with different pins, so a new instance takes the name, nets and place of the
# old one instead.
proc scan_swap_flops { } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [scan_port_net $block scan_en]

  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt] } {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
    if { $scan_master == "NULL" } {
      utl::error FLW 902 "No scan flop SDFHx${drive} for $master_name."
    }

    set name [$inst getName]
    set connections {}
    foreach pin {CLK D QN} {
      lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set placement [$inst getPlacementStatus]
    set orientation [$inst getOrient]
    set group [$inst getGroup]
    set module [$inst getModule]

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      if { $net != "NULL" } {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if { $placement != "NONE" } {
      $scan_inst setOrient $orientation
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $placement
    }
    if { $group != "NULL" } {
      $group addInst $scan_inst
    }
    if { $module != "NULL" && $module != [$block getTopModule] } {
      $module addInst $scan_inst
    }
    incr swapped
  }

  set left 0
  foreach inst [$block getInsts] {
    if { [string match "DFF*" [[$inst getMaster] getName]] } {
      incr left
    }
  }
  if { $left > 0 } {
    utl::error FLW 903 "$left flops have no scan version."
  }
  utl::info FLW 904 "Swapped $swapped flops for scan flops."
  return $swapped
}

# STITCH CHAINS BY LOCATION

proc scan_port_position { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 908 "Scan port $name is missing."
  }
  set box [$bterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The scan ports stand along one edge, a pair for each chain. The flops are
# cut into one strip across that edge for each chain, of equal counts and in
# the order of the ports. A chain runs from its scan_in away from the edge
# through the half of its strip next to scan_in, and comes back through the
# other half to scan_out, so both ends of the chain lie near the edge.
proc scan_stitch_chains { max_length } {
  set block [ord::get_db_block]
  set die [$block getDieArea]

  set chains 0
  while { [$block findBTerm "scan_in\[$chains\]"] != "NULL" } {
    incr chains
  }
  if { $chains == 0 } {
    utl::error FLW 905 "The design has no scan_in port."
  }

  lassign [scan_port_position $block "scan_in\[0\]"] x y
  if { $y <= [$die yMin] + 1000 } {
    set edge south
  } elseif { $y >= [$die yMax] - 1000 } {
    set edge north
  } elseif { $x <= [$die xMin] + 1000 } {
    set edge west
  } else {
    set edge east
  }
  set along_index [expr { $edge == "south" || $edge == "north" ? 0 : 1 }]

  set ports {}
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set in_along [lindex [scan_port_position $block "scan_in\[$chain\]"] $along_index]
    set out_along [lindex [scan_port_position $block "scan_out\[$chain\]"] $along_index]
    lappend ports [list $chain $in_along $out_along]
  }
  set ports [lsort -integer -index 1 $ports]

  set keyed {}
  foreach inst [scan_flops $block] {
    if { ![$inst isPlaced] } {
      utl::error FLW 906 "Scan flop [$inst getName] is not placed."
    }
    lassign [$inst getLocation] x y
    switch $edge {
      south { set depth [expr { $y - [$die yMin] }] }
      north { set depth [expr { [$die yMax] - $y }] }
      west { set depth [expr { $x - [$die xMin] }] }
      east { set depth [expr { [$die xMax] - $x }] }
    }
    lappend keyed [list [expr { $along_index == 0 ? $x : $y }] $depth [$inst getName] $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -index 2 $keyed]]

  set flop_count [llength $keyed]
  set length [expr { ($flop_count + $chains - 1) / $chains }]
  if { $length > $max_length } {
    utl::error FLW 907 \
      "$flop_count flops in $chains chains give $length a chain, over $max_length."
  }

  set first 0
  foreach port $ports {
    lassign $port chain in_along out_along
    set size [expr { $flop_count / $chains + ([lsearch -exact $ports $port] < $flop_count % $chains) }]
    set strip [lrange $keyed $first [expr { $first + $size - 1 }]]
    incr first $size
    set half [expr { $size / 2 }]
    set near_in [lrange $strip 0 [expr { $half - 1 }]]
    set near_out [lrange $strip $half end]
    if { $in_along > $out_along } {
      set near_in [lrange $strip $half end]
      set near_out [lrange $strip 0 [expr { $half - 1 }]]
    }
    set ordered {}
    foreach entry [concat [lsort -integer -increasing -index 1 $near_in] \
                     [lsort -integer -decreasing -index 1 $near_out]] {
      lappend ordered [lindex $entry 3]
    }

    set previous [scan_port_net $block "scan_in\[$chain\]"]
    foreach inst $ordered {
      set scan_input [$inst findITerm SI]
      if { [$scan_input getNet] != "NULL" } {
        $scan_input disconnect
      }
      $scan_input connect $previous
      set previous [scan_output_net $block $inst]
    }

    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    if { $tie_net != "NULL" } {
      scan_remove_idle_tie $tie_net
    }
  }
  utl::info FLW 909 "Stitched $flop_count flops into $chains chains of at most $length, across the $edge edge."
}

# The RTL ties scan_out low, so the tie cell that drove a port may now drive nothing.
proc scan_remove_idle_tie { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads > 0 } {
    return
  }
  foreach inst $drivers {
    if { [string match "TIE*" [[$inst getMaster] getName]] } {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}
