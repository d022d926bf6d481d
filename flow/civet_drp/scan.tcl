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
