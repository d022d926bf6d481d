#!/bin/bash
# Run from a shell, this file restarts itself in openroad with its arguments in the environment \
exec env IR_TOP_ARGUMENTS="$*" openroad -no_splash -exit -threads ${THREADS:-4} "$0"

source [file join [file dirname [info script]] common.tcl]

set check "IR TOP"
set usage "ir_top.tcl \[--revision a0|b0\] \[--odb FILE\] \[--config FILE\] \[--signoff DIR\] \[--model tiled|lumped\] \[--out DIR\]"
set options [check_arguments $check IR_TOP_ARGUMENTS $usage \
  {revision a0 odb "" config "" signoff "" model tiled out ""} 0]
set revision [dict get $options revision]
set folder [expr { $revision eq "a0" ? "civet_drp" : "civet_drp_$revision" }]
set model [dict get $options model]
if { $model ni {tiled lumped} } {
  check_fail $check "no model $model, only tiled or lumped\nusage: $usage"
}
set out [file normalize [expr { [dict get $options out] ne "" ? [dict get $options out] \
                                  : [project_path build/checks/ir_top/$folder] }]]
file mkdir $out

# INPUTS
lassign [final_layout civet_drp $revision] default_odb
set odb [file normalize [expr { [dict get $options odb] ne "" ? [dict get $options odb] : $default_odb }]]
require_file $check $odb "database"
set config [expr { [dict get $options config] ne "" ? [file normalize [dict get $options config]] \
                     : [project_path signoff/$folder.toml] }]
require_file $check $config "sign-off configuration"
set signoff [expr { [dict get $options signoff] ne "" ? [file normalize [dict get $options signoff]] \
                      : [project_path build/signoff/$folder] }]
set cell_power [require_file $check $signoff/power/instances.tsv "top cells' power"]
set applied_power [require_file $check $signoff/ir/VDD.tcl "partitions' power (sign-off's ir script)"]

if { [catch { exec python3 [file join [file dirname [info script]] ir_top_config.py] $config } text] } {
  check_fail $check "reading $config: $text"
}
set limit ""
set feed_points {VDD {} VSS {}}
foreach line [split $text \n] {
  if { [regexp {^limit (\S+)$} $line -> limit] } {
    continue
  }
  if { ![regexp {^source (VDD|VSS) (\S+) (\S+) (\S+)$} $line -> net_name layer x y]
       || ![string is double -strict $x] || ![string is double -strict $y] } {
    check_fail $check "unparsed line from ir_top_config.py: $line"
  }
  dict lappend feed_points $net_name [list $layer $x $y]
}
if { ![string is double -strict $limit] } {
  check_fail $check "no IR limit read from $config"
}

read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set supply 0.7                          ;# typical corner, as in sign-off's power run
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# PARTITIONS
set partitions {}
set instances {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    dict set partitions [$inst getName] $inst
  }
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
if { ![dict size $partitions] } {
  check_fail $check "$odb places no partition"
}

# TOP CELLS' POWER
set stream [open $cell_power]
gets $stream header
set columns [split $header \t]
set name_column [lsearch -exact $columns instance]
set power_column [lsearch -exact $columns total_w]
if { $name_column < 0 || $power_column < 0 } {
  check_fail $check "$cell_power has no instance and total_w columns"
}
set top_power 0.0
set top_cells 0
set row 1
while { [gets $stream line] >= 0 } {
  incr row
  set fields [split $line \t]
  set name [lindex $fields $name_column]
  set watts [lindex $fields $power_column]
  if { [llength $fields] != [llength $columns] || ![string is double -strict $watts] || $watts < 0 } {
    check_fail $check "unparsed line $row of $cell_power: $line"
  }
  if { [dict exists $partitions $name] } {
    if { $watts != 0 } {
      check_fail $check "$cell_power gives partition $name its own power, which its own run's figure would count twice"
    }
    continue
  }
  if { ![dict exists $instances $name] } {
    check_fail $check "$name in $cell_power is not in $odb"
  }
  if { $watts > 0 } {
    psm::set_inst_power [dict get $instances $name] [sta::cmd_scene] $watts
    set top_power [expr { $top_power + $watts }]
    incr top_cells
  }
}
close $stream
if { !$top_cells } {
  check_fail $check "no top cell draws power in $cell_power"
}
puts [format "top cells: %.2f mW over %d cells" [expr { $top_power * 1e3 }] $top_cells]

# PARTITIONS' POWER
# Each partition counts with its own run's power, which sign-off's ir script
# of the top holds in its list of instance powers, and nowhere else under the
# top's results.
set stream [open $applied_power]
set applied ""
while { [gets $stream line] >= 0 } {
  if { [regexp {^set ::so::watts \[list (.*)\]$} $line -> applied] } {
    break
  }
}
close $stream
if { $applied eq "" || ![string is list $applied] || [llength $applied] % 2 } {
  check_fail $check "no list of instance powers in $applied_power"
}
set partition_power {}
foreach {name watts} $applied {
  if { [dict exists $partitions $name] } {
    dict set partition_power $name $watts
  }
}
dict for {name inst} $partitions {
  if { ![dict exists $partition_power $name] } {
    check_fail $check "$applied_power gives no power for partition $name"
  }
  set watts [dict get $partition_power $name]
  if { ![string is double -strict $watts] || $watts <= 0 } {
    check_fail $check "power of $name in $applied_power is $watts"
  }
}

# LUMPED MODEL
# Each partition's power enters its instance, which the solver puts on one
# node at the middle of its pins, as sign-off does.
if { $model eq "lumped" } {
  dict for {name watts} $partition_power {
    psm::set_inst_power [dict get $partitions $name] [sta::cmd_scene] $watts
    puts [format "%s: %.2f mW on its instance" $name [expr { $watts * 1e3 }]]
  }
}

# JOINS
# A join is a V6 via of a top strap whose centre lies on one of the
# partition's M6 pins.
if { $model eq "tiled" } {
  set joins {}
  foreach net_name {VDD VSS} {
    set pins {}
    dict for {name inst} $partitions {
      set rects {}
      foreach geometry [[$inst findITerm $net_name] getGeometries] {
        lassign $geometry layer rect
        if { [$layer getName] eq "M6" } {
          lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
      if { ![llength $rects] } {
        check_fail $check "$name has no M6 pin on $net_name"
      }
      set bounds [$inst getBBox]
      lappend pins $name [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]] $rects
      dict set joins "$name $net_name" {}
    }
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] } {
          continue
        }
        set via [$box getBlockVia]
        if { $via eq "NULL" } {
          set via [$box getTechVia]
        }
        if { [[$via getBottomLayer] getName] ne "M6" || [[$via getTopLayer] getName] ne "M7" } {
          continue
        }
        set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
        foreach {name bounds rects} $pins {
          lassign $bounds x0 y0 x1 y1
          if { $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1 } {
            continue
          }
          foreach rect $rects {
            lassign $rect x0 y0 x1 y1
            if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
              dict lappend joins "$name $net_name" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
              break
            }
          }
        }
      }
    }
  }

  # Each join gets a cell with one M6 pin the size of the via, drawing an even
  # share of the partition's power. The solver leaves such a pin unconnected
  # unless a longer M6 shape lies under it, so the partition stays in place
  # without power, and its own M6 pins carry the join cells.
  set masters {}
  dict for {key boxes} $joins {
    lassign $key name net_name
    if { ![llength $boxes] } {
      check_fail $check "no V6 join of a top strap on the $net_name pins of $name"
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set size [list $net_name [expr { $x1 - $x0 }] [expr { $y1 - $y0 }]]
      if { ![dict exists $masters $size] } {
        dict set masters $size ir_join_[dict size $masters]
      }
    }
  }
  set lef [open $out/joins.lef w]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  puts $lef "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS"
  dict for {key master} $masters {
    lassign $key net_name width height
    set width [expr { double($width) / $dbu }]
    set height [expr { double($height) / $dbu }]
    set use [expr { $net_name eq "VDD" ? "POWER" : "GROUND" }]
    puts $lef "MACRO $master\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $width BY $height ;"
    puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
    puts $lef "        RECT 0 0 $width $height ;\n    END\n  END $net_name\nEND $master"
  }
  puts $lef "END LIBRARY"
  close $lef
  read_lef -library $out/joins.lef

  set db [ord::get_db]
  dict for {key boxes} $joins {
    lassign $key name net_name
    set watts [dict get $partition_power $name]
    set share [expr { $watts / [llength $boxes] }]
    set count 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set master [$db findMaster [dict get $masters [list $net_name [expr { $x1 - $x0 }] [expr { $y1 - $y0 }]]]]
      set tile [odb::dbInst_create $block $master ir_join_${name}_${net_name}_[incr count]]
      $tile setOrigin $x0 $y0
      $tile setPlacementStatus FIRM
      [$tile findITerm $net_name] connect [$block findNet $net_name]
      psm::set_inst_power $tile [sta::cmd_scene] $share
    }
    puts [format "%s: %.2f mW over %d %s joins" $name [expr { $watts * 1e3 }] $count $net_name]
  }
}

# FEED POINTS
# The solver feeds a net over all of its pins, so the pins become plain wires
# and the feed points become the only pin. A point must lie on a wire of its
# net on its layer, or the configuration was written for another grid. The
# solver also drops a pin box that holds none of its nodes, and it puts them
# ten pitches apart along a wire of the top layer, so each point becomes a box
# eleven pitches long along its wire.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }

  # wires by layer and micron column
  set columns {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set layer [[$box getTechLayer] getName]
      for { set column [expr { [$box xMin] / $dbu }] } { $column <= [$box xMax] / $dbu } { incr column } {
        dict lappend columns "$layer $column" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set port [lindex [$net getBTerms] 0]
  if { $port eq "" } {
    set port [odb::dbBTerm_create $net ir_feed]
  }
  set pin [odb::dbBPin_create $port]
  set missed {}
  foreach point [dict get $feed_points $net_name] {
    lassign $point layer_name x y
    set layer [$tech findLayer $layer_name]
    if { $layer eq "NULL" } {
      check_fail $check "$net_name feed point $point names no layer of the kit"
    }
    set x [expr { round($x * $dbu) }]
    set y [expr { round($y * $dbu) }]
    set key "$layer_name [expr { $x / $dbu }]"
    set found 0
    if { [dict exists $columns $key] } {
      foreach box [dict get $columns $key] {
        lassign $box x0 y0 x1 y1
        if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
          set found 1
          break
        }
      }
    }
    if { !$found } {
      lappend missed $point
      continue
    }
    set reach [expr { 11 * [$layer getPitch] / 2 }]
    if { $y1 - $y0 >= $x1 - $x0 } {
      odb::dbBox_create $pin $layer $x0 [expr { max($y0, $y - $reach) }] $x1 [expr { min($y1, $y + $reach) }]
    } else {
      odb::dbBox_create $pin $layer [expr { max($x0, $x - $reach) }] $y0 [expr { min($x1, $x + $reach) }] $y1
    }
  }
  if { [llength $missed] } {
    lassign [lindex $missed 0] layer_name x y
    check_fail $check [format "%d of %d %s feed points in %s lie on no %s wire of %s, the first at (%s, %s) um" \
      [llength $missed] [llength [dict get $feed_points $net_name]] $net_name $config $layer_name $net_name $x $y]
  }
  $pin setPlacementStatus FIRM
  puts "$net_name: [llength [dict get $feed_points $net_name]] feed points"
}

# SOLVE
set results {}
foreach net_name {VDD VSS} {
  set voltages $out/$net_name.voltage.csv
  file delete $voltages
  utl::teeStringBegin
  set failed [catch { analyze_power_grid -net $net_name -voltage_file $voltages \
                        -error_file $out/$net_name.unconnected.txt } message]
  set report [utl::teeStringEnd]
  if { $failed } {
    check_fail $check "$net_name: the solver stopped: $message"
  }
  if { ![regexp "All shapes on net $net_name are connected" $report] } {
    check_fail $check "$net_name: the grid has unconnected shapes, see $out/$net_name.unconnected.txt"
  }
  if { ![regexp -line {^Worstcase IR drop: (\S+) V} $report -> reported_worst]
       || ![regexp -line {^Average IR drop\s*: (\S+) V} $report -> average] } {
    check_fail $check "$net_name: no IR report from the solver"
  }

  # worst pin of each part: the top cells and each partition
  set worst {}
  set stream [open [require_file $check $voltages "$net_name voltage file"]]
  gets $stream
  set row 1
  while { [gets $stream line] >= 0 } {
    incr row
    set fields [split $line ,]
    lassign $fields inst - layer x y volts
    if { [llength $fields] != 6 || ![string is double -strict $volts] } {
      check_fail $check "unparsed line $row of $voltages: $line"
    }
    set drop [expr { $net_name eq "VDD" ? $supply - $volts : $volts }]
    if { [regexp {^ir_join_(.+)_(VDD|VSS)_\d+$} $inst -> part] } {
      set place "a join of $part"
    } elseif { [dict exists $partitions $inst] } {
      # In the tiled model the partition's own node draws nothing.
      if { $model eq "tiled" } {
        continue
      }
      set part $inst
      set place "the node of $part"
    } else {
      set part "top cells"
      set place $inst
    }
    if { ![dict exists $worst $part] || $drop > [lindex [dict get $worst $part] 0] } {
      dict set worst $part [list $drop $place [format "(%.3f, %.3f) um" $x $y]]
    }
  }
  close $stream
  if { ![dict exists $worst "top cells"] } {
    check_fail $check "$net_name: $voltages holds no top cell"
  }

  set ranked [lsort -real -decreasing -index 1 [lmap {part entry} $worst { list $part [lindex $entry 0] }]]
  set worst_drop [lindex $ranked 0 1]
  # The report rounds to three digits.
  if { abs($worst_drop - $reported_worst) > 0.006 * $reported_worst + 1e-6 } {
    check_fail $check "$net_name: the solver reports a worst drop of $reported_worst V, its voltage file $worst_drop V"
  }
  dict set results $net_name [list $worst_drop $average $worst $ranked]
}

# REPORT
set title [expr { $revision eq "a0" ? "civet_drp" : "civet_drp $revision" }]
set described [expr { $model eq "tiled" ? "each partition's power spread over its V6 joins" \
                        : "each partition's power on its instance" }]
puts "static IR drop of $title, $described, limit $limit% of $supply V:"
puts "  database $odb"
puts "  feed points $config, power $cell_power and $applied_power"
set over {}
foreach net_name {VDD VSS} {
  lassign [dict get $results $net_name] worst_drop average worst ranked
  set percent [expr { 100 * $worst_drop / $supply }]
  lassign [dict get $worst [lindex $ranked 0 0]] - place location
  puts [format "  %s: worst %.1f mV (%.2f%%) at %s %s, average %.1f mV" $net_name \
    [expr { $worst_drop * 1e3 }] $percent $place $location [expr { $average * 1e3 }]]
  foreach entry $ranked {
    lassign [dict get $worst [lindex $entry 0]] drop place location
    set cell [expr { [lindex $entry 0] eq "top cells" ? "  $place" : "" }]
    puts [format "    %-10s %7.1f mV %6.2f%%  %s%s" [lindex $entry 0] [expr { $drop * 1e3 }] \
      [expr { 100 * $drop / $supply }] $location $cell]
  }
  if { $percent > $limit } {
    lappend over [format "%s %.2f%%" $net_name $percent]
  }
}
if { [llength $over] } {
  puts "$check FAIL: $title, [join $over { and }] over $limit%"
  exit 1
}
puts "$check PASS: $title"
