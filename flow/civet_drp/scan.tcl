source $::env(FLOW_LIB)/scan.tcl

proc top_is_synchronizer { inst } {
  return [regexp {^u_(core|cfg)_reset[./]} [$inst getName]]
}

# SWAP FLOPS FOR SCAN FLOPS
# As at the partitions, except that the reset synchronizers stay plain flops: they are never scanned,
# because a chain through them would shift into the reset of every domain.
proc top_scan_swap { } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [scan_port_net $block scan_en]

  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt] } {
      continue
    }
    if { [top_is_synchronizer $inst] } {
      incr kept
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]

    set name [$inst getName]
    set connections {}
    foreach pin {CLK D QN} {
      lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set placement [$inst getPlacementStatus]
    set orientation [$inst getOrient]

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
    incr swapped
  }

  foreach inst [$block getInsts] {
    if { [string match "DFF*" [[$inst getMaster] getName]] && ![top_is_synchronizer $inst] } {
      utl::error FLW 950 "[$inst getName] has no scan version."
    }
  }
  if { $kept == 0 } {
    utl::error FLW 951 "No reset synchronizer flop was found."
  }
  utl::info FLW 952 "Swapped $swapped flops for scan flops and kept $kept synchronizer flops."
}

# CLOCK OF A FLOP
# Follows the clock pin back through clock gates and buffers to the clock port.
proc top_clock_port { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 16 } { incr depth } {
    if { $net == "NULL" } {
      break
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set driver_inst [$driver getInst]
    set input [$driver_inst findITerm CLK]
    if { $input == "NULL" } {
      set input [$driver_inst findITerm A]
    }
    if { $input == "NULL" } {
      break
    }
    set net [$input getNet]
  }
  utl::error FLW 953 "The clock of [$inst getName] leads to no clock port."
}

# The top's own chains are the scan ports that the RTL leaves unread, the rest pass to the partitions.
proc top_own_chains { block } {
  set chains {}
  for { set chain 0 } { [$block findBTerm "scan_in\[$chain\]"] != "NULL" } { incr chain } {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if { $net == "NULL" || [llength [$net getITerms]] == 0 } {
      lappend chains $chain
    }
  }
  return $chains
}

# STITCH CHAINS BY REGION, DOMAIN AND LOCATION
# The top's flops stand in two regions that only the channels join: the west strip (input stage) and
# the east (the east region and the region east of the switch). A chain never leaves its region, and
# takes its scan ports from those on its region's edge (pins.tcl). Within a region each clock domain
# gets chains in proportion to its flops, at least one, and every chain stays in one domain. Within a
# domain the flops are taken in rows of band_um height, west to east and back.
proc top_scan_stitch { band_um max_length west_limit_um } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr { round($band_um * $dbu) }]
  set west_limit [expr { round($west_limit_um * $dbu) }]
  set die_middle [expr { ([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2 }]

  set pools [dict create west {} east {}]
  foreach chain [top_own_chains $block] {
    set pin [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]
    set region [expr { [[$pin getBBox] xMin] < $die_middle ? "west" : "east" }]
    dict lappend pools $region $chain
  }

  set groups [dict create]
  foreach inst [scan_flops $block] {
    if { ![$inst isPlaced] } {
      utl::error FLW 955 "Scan flop [$inst getName] is not placed."
    }
    lassign [$inst getLocation] x y
    set region [expr { $x < $west_limit ? "west" : "east" }]
    set row [expr { $y / $band }]
    set sweep [expr { $row % 2 == 0 ? $x : -$x }]
    dict lappend groups [list $region [top_clock_port $inst]] [list $row $sweep [$inst getName] $inst]
  }

  dict for {region chains} $pools {
    set flop_count 0
    set shares {}
    dict for {key flops} $groups {
      if { [lindex $key 0] == $region } {
        incr flop_count [llength $flops]
      }
    }
    if { $flop_count == 0 } {
      continue
    }
    if { [llength $chains] == 0 } {
      utl::error FLW 954 "No scan port is left for the top's own chains in the $region region."
    }
    dict for {key flops} $groups {
      if { [lindex $key 0] == $region } {
        lappend shares $key [expr { max(1, round(double([llength $flops]) / $flop_count * [llength $chains])) }]
      }
    }

    # The largest domain takes whatever rounding leaves over.
    set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
    set assigned 0
    foreach {key share} $shares {
      if { $key ne $largest } {
        incr assigned $share
      }
    }
    dict set shares $largest [expr { [llength $chains] - $assigned }]

    set next_chain 0
    foreach {key share} $shares {
      set flops [dict get $groups $key]
      set ordered {}
      foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]] {
        lappend ordered [lindex $entry 3]
      }
      set count [dict get $shares $key]
      set length [expr { $count > 0 ? ([llength $ordered] + $count - 1) / $count : 0 }]
      if { $count < 1 || $length > $max_length } {
        utl::error FLW 956 "[llength $ordered] flops of $key in $count chains give $length a chain, over $max_length."
      }
      for { set index 0 } { $index < $count } { incr index } {
        set chain [lindex $chains $next_chain]
        incr next_chain
        set first [expr { $index * $length }]
        set last [expr { min($first + $length, [llength $ordered]) - 1 }]
        set previous [scan_port_net $block "scan_in\[$chain\]"]
        foreach inst [lrange $ordered $first $last] {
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
      utl::info FLW 957 "Stitched [llength $ordered] flops of $key into $count chains of at most $length."
    }
  }
}

# CHAINS ORDERED BY CLOCK ARRIVAL
# The chains are stitched by location before the tree exists, so the next flop of a chain is often on
# another leaf of the tree, up to about 60 ps apart. The first balanced tree then took 8,784 hold
# buffers, 4,495 chains of them on direct QN-to-SI links, which put the top over its hold buffer
# budget. Once the tree is built, each chain keeps its flops and is ordered again leaf by leaf, the
# leaf whose flops are clocked latest first, and within a leaf in the order that location gave. A
# shift path between two leaves then launches no earlier than it captures and needs no hold buffer;
# one within a leaf has that leaf's own small skew.

# The instance input or port that a net reaches through non-inverting buffers, and the buffers on
# the way. kind is SI for a scan input of a top flop, PARTITION for a partition pin, PORT for an
# output port.
proc top_chain_next { net } {
  set found {}
  set buffers {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$current getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" && [string match "scan_out*" [$bterm getName]] } {
        lappend found [list PORT $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match "SDFH*" $master] && [[$iterm getMTerm] getName] == "SI" } {
        lappend found [list SI $iterm]
      } elseif { [[$inst getMaster] isBlock] } {
        if { [string match "scan_in*" [[$iterm getMTerm] getName]] } {
          lappend found [list PARTITION $iterm]
        }
      } elseif { [string match "BUF*" $master] || [string match "HB*" $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend queue [$output getNet]
            lappend buffers $inst
          }
        }
      }
    }
  }
  return [list $found $buffers]
}

proc top_scan_reorder { bin_ps } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set chains 0
  set links_between_leaves_before 0
  set links_between_leaves_after 0
  set length_before 0.0
  set length_after 0.0
  set old_buffers {}
  for { set chain 0 } { [$block findBTerm "scan_in\[$chain\]"] != "NULL" } { incr chain } {
    set head_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if { $head_net == "NULL" } {
      continue
    }
    # FLOPS OF THE CHAIN
    set flops {}
    set net $head_net
    set head ""
    set partition 0
    while { 1 } {
      lassign [top_chain_next $net] found buffers
      lappend old_buffers {*}$buffers
      set inputs {}
      set port ""
      foreach entry $found {
        lassign $entry kind object
        switch $kind {
          SI { lappend inputs $object }
          PARTITION { set partition 1 }
          PORT { set port $object }
        }
      }
      if { $partition } {
        break
      }
      if { [llength $inputs] > 1 } {
        utl::error FLW 958 "Chain $chain: the net [$net getName] reaches [llength $inputs] scan inputs."
      }
      if { [llength $inputs] == 0 } {
        if { $port == "" } {
          utl::error FLW 959 "Chain $chain ends on [$net getName] without reaching scan_out\[$chain\]."
        }
        break
      }
      set input [lindex $inputs 0]
      if { $head == "" } {
        set head [$input getNet]
      }
      lappend flops [$input getInst]
      if { [llength $flops] > 100000 } {
        utl::error FLW 960 "Chain $chain does not end."
      }
      set net [scan_output_net $block [$input getInst]]
    }
    if { $partition || [llength $flops] == 0 } {
      continue
    }
    incr chains

    # THE CHAIN'S END
    # The scan_out port moves to the new last flop, or, where the port has a buffer of its own that
    # drives nothing else, that buffer's input does. A buffer that also drives logic stays where it
    # is: moving it took that logic with it (the first routed top with chains in clock order lost
    # the function of 14 registers that way).
    set port [$block findBTerm "scan_out\[$chain\]"]
    if { $port == "NULL" || [$port getNet] == "NULL" } {
      utl::error FLW 961 "Chain $chain has no connected scan_out\[$chain\]."
    }
    set tail $port
    set port_driver [[$port getNet] getFirstOutput]
    if { $port_driver != "NULL" && [string match "BUF*" [[[$port_driver getInst] getMaster] getName]]
         && [llength [[$port getNet] getITerms]] == 1 && [llength [[$port getNet] getBTerms]] == 1 } {
      set tail [clock_input_of [$port_driver getInst]]
    }

    # LEAVES, LATEST FIRST
    # Leaves are ranked by their early arrival, at which hold is checked, in bins of bin_ps; within
    # a bin they keep the order of location, which keeps the chain wire shorter than a full sort.
    set leaves [dict create]
    set order {}
    foreach flop $flops {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      if { ![dict exists $leaves $leaf] } {
        lappend order $leaf
      }
      dict lappend leaves $leaf $flop
    }
    set ranked {}
    set position 0
    foreach leaf $order {
      set sum 0.0
      foreach flop [dict get $leaves $leaf] {
        set sum [expr { $sum + [get_property [get_pins [[$flop findITerm CLK] getName]] arrival_min_rise] }]
      }
      set arrival [expr { $sum / [llength [dict get $leaves $leaf]] }]
      lappend ranked [list $leaf [expr { int(floor($arrival / $bin_ps)) }] $position]
      incr position
    }
    set ordered {}
    foreach entry [lsort -integer -decreasing -index 1 [lsort -integer -index 2 $ranked]] {
      lappend ordered {*}[dict get $leaves [lindex $entry 0]]
    }

    foreach list [list $flops $ordered] name {before after} {
      set previous ""
      foreach flop $list {
        if { $previous != "" } {
          lassign [$previous getLocation] x0 y0
          lassign [$flop getLocation] x1 y1
          set length_$name [expr { [set length_$name] + (abs($x1 - $x0) + abs($y1 - $y0)) / double($units) }]
          if { [[$previous findITerm CLK] getNet] != [[$flop findITerm CLK] getNet] } {
            incr links_between_leaves_$name
          }
        }
        set previous $flop
      }
    }

    # STITCH AGAIN
    set previous_net $head
    foreach flop $ordered {
      set input [$flop findITerm SI]
      $input disconnect
      $input connect $previous_net
      set previous_net [scan_output_net $block $flop]
    }
    $tail disconnect
    $tail connect $previous_net
  }

  # Buffers that served only the old links now drive nothing. They are kept by name, since a
  # destroyed instance's handle must not be used again.
  set names [lsort -unique [lmap inst $old_buffers { $inst getName }]]
  set removed 0
  set again 1
  while { $again } {
    set again 0
    foreach name $names {
      set inst [$block findInst $name]
      if { $inst == "NULL" } {
        continue
      }
      set output [clock_output_of $inst]
      set net [expr { $output == "" ? "NULL" : [$output getNet] }]
      if { $net == "NULL" || ([llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1) } {
        odb::dbInst_destroy $inst
        if { $net != "NULL" } {
          odb::dbNet_destroy $net
        }
        incr removed
        set again 1
      }
    }
  }
  utl::info FLW 962 [format "Ordered %d chains by clock arrival: links between leaves %d before, %d after;\
 chain wire %.0f um before, %.0f um after; %d idle buffers removed." $chains $links_between_leaves_before \
    $links_between_leaves_after $length_before $length_after $removed]
}
