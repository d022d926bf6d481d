source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set odb_file [file join $::env(RESULTS_DIR) $::env(PLACED_ODB)]
if { ![file exists $odb_file] } {
  utl::error FLW 940 "Placed database $odb_file is missing."
}
read_db $odb_file
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS AS COMMITTED
# The committed SDC is read afresh, with scan_en held as the mode says, and
# every message of the read and of check_setup is kept for the checks below.
set ::clock_tree_built 0
sta::redirect_string_begin
source $::env(LEVEL_SDC)
check_setup -verbose
set sdc_report [sta::redirect_string_end]
set report_file $::env(REPORTS_DIR)/3_9_place_checks_sdc.txt
set stream [open $report_file w]
puts $stream $sdc_report
close $stream
if { [llength [all_clocks]] == 0 } {
  lappend failures "the constraints define no clock"
}

foreach line [split $sdc_report "\n"] {
  if { [regexp {not found} $line] } {
    lappend failures "constraint matches nothing: [string trim $line]"
  }
  if { [regexp {There (are|is) ([0-9]+) unconstrained endpoint} $line -> verb count] } {
    lappend failures "$count unconstrained endpoints (see $report_file)"
  }
}

# MACROS
set die [$block getDieArea]
set grid [expr { round([[ord::get_db_tech] getManufacturingGrid]) }]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    lappend failures "macro $name is not fixed"
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
       || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    lappend failures "macro $name lies outside the die"
  }
  lassign [$inst getLocation] x y
  if { $grid > 1 && ($x % $grid != 0 || $y % $grid != 0) } {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if { $other == $inst || [string compare [$other getName] $name] <= 0 } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# SUPPLY PINS
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      incr open_supply
      if { $open_supply <= 10 } {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if { $open_supply > 0 } {
  lappend failures "$open_supply unconnected supply pins"
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net == "NULL" || [llength [$net getBTerms]] == 0 } {
    lappend failures "supply $net_name has no block pin"
  }
}

# VERDICT
foreach failure $failures {
  puts "PLACE CHECK FAIL: $failure"
}
if { [llength $failures] > 0 } {
  exit 1
}
puts "PLACE CHECK PASS: constraints, macros and supplies of [$block getName]"
