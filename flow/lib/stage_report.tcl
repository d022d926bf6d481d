source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc

# PARASITICS
# Placed stages are estimated as the flow estimates them, with clock wires on
# M5. Routed stages use the global routes or, once detailed routing is done,
# an extraction.
if { [regexp {^[34]_} $stage] } {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif { [regexp {^5_1_} $stage] } {
  estimate_parasitics -global_routing
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}
set prefix $::env(REPORTS_DIR)/$stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELLS, AREA AND VT
set cells 0
set taps 0
set hold_buffers 0
set hold_area 0.0
set cell_area 0.0
set macro_area 0.0
set vt_count [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [string match "TAPCELL*" [$master getName]] } {
    incr taps
    set cell_area [expr { $cell_area + $area }]
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + $area }]
  if { [regexp {(^|/)hold[0-9]+$} [$inst getName]] } {
    incr hold_buffers
    set hold_area [expr { $hold_area + $area }]
  }
  if { [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt] } {
    dict incr vt_count $vt
  }
}
set core [$block getCoreArea]
set core_area [expr { [$core dx] * [$core dy] / double($dbu * $dbu) }]

set summary [open ${prefix}_summary.txt w]
puts $summary [format "cells %d (taps %d more)" $cells $taps]
puts $summary [format "cell area %.1f um2, macro area %.1f um2, core %.1f um2" \
  $cell_area $macro_area $core_area]
puts $summary [format "utilization %.1f%%" [expr { 100 * ($cell_area + $macro_area) / $core_area }]]
puts $summary [format "hold buffers %d, %.1f um2 (%.1f%% of cell area)" $hold_buffers $hold_area \
  [expr { 100 * $hold_area / $cell_area }]]
foreach vt {SL L R} {
  puts $summary [format "Vt %s %d cells (%.1f%%)" $vt [dict get $vt_count $vt] \
    [expr { 100.0 * [dict get $vt_count $vt] / $cells }]]
}

# SETUP AT THE SLOW CORNER
# Clocks are ideal before the tree and propagated after it. The scan enable is reported apart, because the
# flow frees it and its tree is built by repair, not by the RTL.
set functional_inputs {}
foreach port [all_inputs -no_clocks] {
  if { [get_full_name $port] != "scan_en" } {
    lappend functional_inputs $port
  }
}
proc worst_of { args } {
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1 {*}$args]
  if { [llength $ends] == 0 } {
    return "none"
  }
  return [format "%.1f ps" [sta::time_sta_ui [[lindex $ends 0] slack]]]
}
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps (slow corner)" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max]]
puts $summary "worst register to register [worst_of -from [all_registers -clock_pins] -to [all_registers -data_pins]]"
puts $summary "worst input to register [worst_of -from $functional_inputs]"
puts $summary "worst register to output [worst_of -to [all_outputs]]"
puts $summary "worst from scan_en [worst_of -from [get_ports scan_en]]"
puts $summary [format "hold WNS %.1f ps (fast corner)" [sta::worst_slack -corner fast -min]]

# CLOCK ARRIVALS AT THE SLOW CORNER
# Flops behind a clock gate are counted apart from the free ones.
if { [regexp {^[123]_} $stage] == 0 } {
  set arrivals [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [string match "SDF*" $master] } {
      set net [[$inst findITerm CLK] getNet]
      set driver [$net getFirstOutput]
      set kind free
      if { $driver != "NULL" && [string match "ICG*" [[[$driver getInst] getMaster] getName]] } {
        set kind gated
      }
      if { $driver != "NULL" && [string match "clkbuf_*entry_clk*" [[$driver getInst] getName]] } {
        set kind gated
      }
      set pins [list "[$inst getName]/CLK"]
    } elseif { [string match "ICG*" $master] } {
      set kind gate
      set pins [list "[$inst getName]/CLK"]
    } elseif { [[$inst getMaster] isBlock] } {
      set kind macro
      set pins {}
      foreach iterm [$inst getITerms] {
        if { [$iterm isClocked] || [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK" } {
          lappend pins [$iterm getName]
        }
      }
    } else {
      continue
    }
    foreach pin $pins {
      set arrival [get_property [get_pins $pin] arrival_max_rise]
      if { $arrival != "" } {
        dict lappend arrivals $kind $arrival
      }
    }
  }
  foreach kind {free gated gate macro} {
    if { ![dict exists $arrivals $kind] } {
      continue
    }
    set values [dict get $arrivals $kind]
    set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    puts $summary [format "clock at %s pins: %d, %.0f to %.0f ps, mean %.0f ps" $kind [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
  }
}
close $summary

report_clock_skew -corner slow > ${prefix}_skew.txt

report_checks -path_delay max -corner slow -from [all_registers -clock_pins] \
  -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
  > ${prefix}_paths.txt
report_checks -path_delay max -corner slow -from $functional_inputs \
  -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
  > ${prefix}_input_paths.txt
report_checks -path_delay max -corner slow -from [get_ports scan_en] -fields {fanout cap slew} -digits 1 \
  > ${prefix}_scan_enable.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > ${prefix}_limits.txt
