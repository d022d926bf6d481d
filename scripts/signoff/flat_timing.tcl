#!/bin/bash
# Run from a shell, this file restarts itself in sta with its arguments in the environment \
exec env FLAT_TIMING_ARGUMENTS="$*" sta -no_splash -exit -threads ${THREADS:-3} "$0"

source [file join [file dirname [info script]] common.tcl]

set check "FLAT TIMING"
set usage "flat_timing.tcl \[--revision a0|b0\] \[--LEVEL-netlist FILE\] \[--LEVEL-spef FILE, %s for the corner\] \[--out DIR\]"
set defaults {revision a0 out ""}
foreach level $levels {
  dict set defaults $level-netlist ""
  dict set defaults $level-spef ""
}
set options [check_arguments $check FLAT_TIMING_ARGUMENTS $usage $defaults 0]
set revision [dict get $options revision]
set title [expr { $revision eq "a0" ? "civet_drp" : "civet_drp $revision" }]
foreach level $levels {
  lassign [final_layout $level $revision] - netlist spef
  if { [dict get $options $level-netlist] eq "" } {
    dict set options $level-netlist $netlist
  }
  if { [dict get $options $level-spef] eq "" } {
    dict set options $level-spef $spef
  }
}
set folder [expr { $revision eq "a0" ? "flat_timing" : "flat_timing_$revision" }]
set out [file normalize [expr { [dict get $options out] ne "" ? [dict get $options out] \
                                  : [project_path build/checks/$folder] }]]
file mkdir $out

# The SI pins and other loads that a partition's scan_in pin reaches through
# buffers
proc scan_input_loads { port } {
  set scan_pins {}
  set others {}
  set pending [list [[$port term] net]]
  while { [llength $pending] } {
    set pending [lassign $pending net]
    set pins [$net pin_iterator]
    while { [$pins has_next] } {
      set pin [$pins next]
      if { [get_property $pin direction] eq "output" } {
        continue
      }
      set cell [get_property [$pin instance] ref_name]
      set name [$pin port_name]
      if { [regexp {^(BUF|HB)} $cell] && $name eq "A" } {
        set output [[$pin instance] find_pin Y]
        if { $output ne "NULL" && [$output net] ne "NULL" } {
          lappend pending [$output net]
        }
      } elseif { [regexp {^SDF[HL]x} $cell] && $name eq "SI" } {
        lappend scan_pins $pin
      } else {
        lappend others [get_full_name $pin]
      }
    }
    $pins finish
    set terms [$net term_iterator]
    while { [$terms has_next] } {
      set term [$terms next]
      if { [$term pin] ne $port } {
        lappend others [get_full_name [$term pin]]
      }
    }
    $terms finish
  }
  return [list $scan_pins $others]
}

# ONE MODE AT ONE CORNER
if { [info exists ::env(FLAT_TIMING_SESSION)] } {
  lassign $::env(FLAT_TIMING_SESSION) mode corner
  suppress_msg 1212
  foreach lib [kit_libs $corner] {
    read_liberty [mended_lib $check [require_file $check $lib "Liberty file"] $out]
  }
  foreach macro {fakeram_256x64 fakeregfile_64x64} {
    read_liberty [require_file $check $kit_dir/lib/NLDM/$macro.lib "view of $macro"]
  }
  foreach level $levels {
    read_verilog [dict get $options $level-netlist]
  }
  link_design civet_drp

  # Each partition's parasitics go under every instance of it. The files name
  # nets with '|' as the divider, and sta is left at its own '/': a '/' inside
  # an escaped flat name is then kept as part of the name, as the netlist has
  # it. With '|' as sta's divider too, 934,040 names were not found.
  read_spef [format [dict get $options civet_drp-spef] $corner]
  foreach level {drp_switch drp_slice} {
    set copies [get_cells -quiet -filter "ref_name == $level" *]
    if { ![llength $copies] } {
      check_fail $check "$mode $corner: the top holds no $level"
    }
    foreach copy $copies {
      read_spef -path [get_full_name $copy] [format [dict get $options $level-spef] $corner]
    }
  }
  apply_mode $check [mode_sdc civet_drp $mode $revision]

  # SCAN INPUT EXCEPTION
  # The functional constraints cut setup on every path to the partitions'
  # scan_in pins, because with scan_en at 0 no flop reads SI, and keep hold.
  # Those pins are hierarchical here and no endpoint of the flat graph, so the
  # cut is made at the SI pin that each of them reaches through buffers. This
  # check cuts setup and hold there and leaves hold on those pins to its
  # shift-mode runs. scan_inputs.py proves on each partition's netlist that
  # there is exactly one and no other load.
  if { $mode eq "func" } {
    set scan_pins {}
    foreach port [get_pins {u_slice*/scan_in* u_switch/scan_in*}] {
      lassign [scan_input_loads $port] found others
      if { [llength $found] != 1 || [llength $others] } {
        check_fail $check "$mode $corner: [get_full_name $port] reaches [llength $found] SI pins\
          and [llength $others] other loads [lrange $others 0 2]"
      }
      lappend scan_pins {*}$found
    }
    if { ![llength $scan_pins] } {
      check_fail $check "$mode $corner: no scan_in pin of a partition"
    }
    set_false_path -to $scan_pins
    puts "SCAN EXCEPTION [llength $scan_pins]"
  }

  # A net left without parasitics would time optimistically. Drivers of no
  # load (unused outputs, dummy clock loads) need none.
  report_parasitic_annotation -report_unannotated > $out/${mode}_${corner}_annotation.rpt
  set stream [open $out/${mode}_${corner}_annotation.rpt]
  set annotation [read $stream]
  close $stream
  if { ![regexp {Found \d+ unannotated drivers\.\s*(.*?)(Found|$)} $annotation -> listed] } {
    check_fail $check "$mode $corner: no parasitic annotation report"
  }
  set unannotated 0
  foreach name [split [string trim $listed] \n] {
    set name [string trim $name]
    set driver [sta::find_pin $name]
    set net [expr { $driver eq "NULL" ? [sta::find_net $name] : [get_nets -quiet -of_objects $driver] }]
    if { $net ne "NULL" && $net ne ""
         && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1 } {
      incr unannotated
      if { $unannotated <= 10 } {
        puts "no parasitics: $name"
      }
    }
  }
  puts "ANNOTATION $unannotated"

  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out/${mode}_${corner}_setup.rpt
  report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out/${mode}_${corner}_hold.rpt
  # Every endpoint under 5 ps of hold slack, with its slack in ps, for the
  # top's last B0 round (eco_hold_pin_file in the ECO stage), which buffers
  # those of them that are pins of the top itself.
  set stream [open $out/${mode}_${corner}_hold_endpoints.txt w]
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 5] {
    puts $stream [format "%s %.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  close $stream
  foreach {side name} {max setup min hold} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    set endpoint [expr { $path eq "" ? "none" : [get_full_name [get_property $path endpoint]] }]
    puts [format "SLACK %s %.1f %.1f %s" $name $worst $total $endpoint]
  }

  # SLICE BOUNDARIES
  # The slice's B0 round must close in all four placements, so B0 lists the
  # worst paths through each copy's ports, its clock pin aside.
  if { $revision ne "a0" } {
    set boundary $out/${mode}_${corner}_boundary.rpt
    file delete $boundary
    foreach copy [get_cells -filter "ref_name == drp_slice" *] {
      set name [get_full_name $copy]
      set pins {}
      foreach pin [get_pins $name/*] {
        if { [get_property $pin name] ne "core_clk" } {
          lappend pins $pin
        }
      }
      foreach {side kind} {max setup min hold} {
        set path [lindex [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack] 0]
        if { $path eq "" } {
          puts "BOUNDARY $name $kind none"
          continue
        }
        sta::redirect_file_append_begin $boundary
        puts "$name, worst $kind path through its ports"
        sta::report_path_end $path
        sta::redirect_file_end
        puts [format "BOUNDARY %s %s %.1f %s %s" $name $kind [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  exit 0
}

# INPUTS
foreach level $levels {
  require_file $check [dict get $options $level-netlist] "netlist of $level"
  foreach corner {SS FF} {
    set file [format [dict get $options $level-spef] $corner]
    require_file $check $file "parasitics of $level at $corner"
  }
}

# SESSIONS
set threads [expr { [info exists ::env(THREADS)] ? $::env(THREADS) : 3 }]
set failures 0
set table {}
set boundaries {}
set exceptions {}
foreach mode {func shift} {
  require_file $check [mode_sdc civet_drp $mode $revision] "constraints"
  foreach corner {SS FF} {
    set log $out/${mode}_$corner.log
    set ::env(FLAT_TIMING_SESSION) [list $mode $corner]
    catch { exec sta -no_splash -exit -threads $threads [info script] > $log 2>@1 }
    set stream [open $log]
    set text [read $stream]
    close $stream
    set results [regexp -all -inline -line {^SLACK (\S+) (\S+) (\S+) (\S+)$} $text]
    if { [llength $results] != 10 || ![regexp -line {^ANNOTATION (\d+)$} $text -> unannotated] } {
      puts "$mode $corner: the session ended without a result, see $log"
      foreach line [lrange [split [string trim $text] \n] end-5 end] {
        puts "  $line"
      }
      incr failures
      continue
    }
    if { $mode eq "func" } {
      if { ![regexp -line {^SCAN EXCEPTION (\d+)$} $text -> covered] } {
        puts "$mode $corner: the session did not report the scan input exception, see $log"
        incr failures
      } else {
        lappend exceptions "$mode $corner: $covered SI pins"
      }
    }
    if { $unannotated > 0 } {
      puts "$mode $corner: $unannotated drivers have no parasitics"
      incr failures
    }
    foreach {- name worst total endpoint} $results {
      lappend table [format "%-6s %-3s %-6s %9.1f ps  TNS %10.1f ps  %s" $mode $corner $name $worst $total $endpoint]
      if { $worst < 0 } {
        incr failures
      }
    }
    if { $revision ne "a0" } {
      set found [regexp -all -inline -line {^BOUNDARY (\S+) (\S+) (\S+) (\S+) (\S+)$} $text]
      if { [llength $found] != 48 } {
        puts "$mode $corner: not every slice copy has a setup and a hold path through its ports, see $log"
        incr failures
      }
      foreach {- copy kind worst start end} $found {
        lappend boundaries [format "%-6s %-3s %-8s %-6s %9.1f ps  %s -> %s" $mode $corner $copy $kind $worst $start $end]
      }
    }
  }
}
unset ::env(FLAT_TIMING_SESSION)

puts "flat timing of $title with every partition inside:"
foreach row $table {
  puts "  $row"
}
if { [llength $exceptions] } {
  puts "false path to the partitions' scan inputs:"
  foreach row $exceptions {
    puts "  $row"
  }
}
if { $revision ne "a0" } {
  puts "worst paths through the ports of each drp_slice copy:"
  foreach row $boundaries {
    puts "  $row"
  }
}
if { $failures } {
  puts "$check FAIL: $failures negative slacks or sessions without a result, reports in $out"
  exit 1
}
puts "$check PASS"
