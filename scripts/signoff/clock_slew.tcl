#!/bin/bash
# Run from a shell, this file restarts itself in openroad with its arguments in the environment \
exec env CLOCK_SLEW_ARGUMENTS="$*" openroad -no_splash -exit -threads ${THREADS:-3} "$0"

source [file join [file dirname [info script]] common.tcl]

set check "CLOCK SLEW"
set usage "clock_slew.tcl LEVEL \[--revision a0|b0\] \[--odb FILE\] \[--spef FILE, %s for the corner\] \[--limit PS\] \[--out DIR\]"
set options [check_arguments $check CLOCK_SLEW_ARGUMENTS $usage {revision a0 odb "" spef "" limit 80 out ""}]
set level [dict get $options level]
set revision [dict get $options revision]
set title [expr { $revision eq "a0" ? $level : "$level $revision" }]
lassign [final_layout $level $revision] default_odb - default_spef
set odb [file normalize [expr { [dict get $options odb] ne "" ? [dict get $options odb] : $default_odb }]]
set spef [expr { [dict get $options spef] ne "" ? [dict get $options spef] : $default_spef }]
set limit [dict get $options limit]
set folder [expr { $revision eq "a0" ? $level : "${level}_$revision" }]
set out [file normalize [expr { [dict get $options out] ne "" ? [dict get $options out] \
                                  : [project_path build/checks/clock_slew/$folder] }]]
file mkdir $out

# ONE MODE AT ONE CORNER
# The driver below starts a session for each, because constraints cannot be
# taken back once read.
if { [info exists ::env(CLOCK_SLEW_SESSION)] } {
  lassign $::env(CLOCK_SLEW_SESSION) mode corner corner_spef
  suppress_message STA 1212
  read_corner_libs $check $level $corner $out $revision
  read_db $odb
  read_parasitics $corner_spef
  apply_mode $check [mode_sdc $level $mode $revision]

  set annotation $out/${mode}_${corner}_annotation.rpt
  report_parasitic_annotation -report_unannotated > $annotation
  set stream [open $annotation]
  set text [read $stream]
  close $stream
  if { ![regexp {Found \d+ unannotated drivers\.\s*(.*?)(Found|$)} $text -> listed] } {
    check_fail $check "$mode $corner: no parasitic annotation report"
  }
  set unannotated {}
  foreach name [split $listed \n] {
    dict set unannotated [string trim $name] 1
  }

  set measured {}
  set bare 0
  foreach db_net [sta::find_all_clk_nets] {
    # The tree builder names new nets after the gated net, hierarchy separators
    # included, which get_nets cannot find by name, so the net is found from
    # one of its pins.
    set net [get_nets -quiet [$db_net getName]]
    if { ![llength $net] } {
      foreach iterm [$db_net getITerms] {
        set pin [get_pins -quiet [$iterm getName]]
        if { [llength $pin] } {
          set net [get_nets -of_objects $pin]
          break
        }
      }
    }
    if { ![llength $net] } {
      check_fail $check "$mode $corner: clock net [$db_net getName] is not found in the timing graph"
    }
    set pins [concat [get_pins -of_objects $net] [get_ports -quiet -of_objects $net]]
    foreach pin $pins {
      dict set measured [get_full_name $pin] [get_property $pin slew_max]
      if { [dict exists $unannotated [get_full_name $pin]] } {
        incr bare
      }
    }
  }
  if { ![dict size $measured] } {
    check_fail $check "$mode $corner: no clock net found"
  }

  # A clock net without parasitics would show the slew of a bare pin.
  if { $bare } {
    check_fail $check "$mode $corner: $bare drivers on clock nets have no parasitics in $corner_spef"
  }

  # Every register's clock pin must be among them, or the tree was not traced.
  set missed 0
  foreach pin [all_registers -clock_pins] {
    if { ![dict exists $measured [get_full_name $pin]] } {
      incr missed
    }
  }
  if { $missed } {
    check_fail $check "$mode $corner: $missed register clock pins lie on no clock net"
  }

  set ranked [lsort -real -decreasing -stride 2 -index 1 $measured]
  lassign $ranked worst_pin worst_slew
  puts [format "SESSION %s %s %.1f %s %d" $mode $corner $worst_slew $worst_pin [dict size $measured]]
  foreach {pin slew} $ranked {
    if { $slew <= $limit } {
      break
    }
    puts [format "OVER %s %s %.1f %s" $mode $corner $slew $pin]
  }
  exit 0
}

# PARASITICS
# Without sign-off's parasitics, the routed database is extracted here with the
# kit's rules, once for all corners.
require_file $check $odb "database"
set spefs {}
foreach corner [dict keys $corner_roles] {
  dict set spefs $corner [format $spef $corner]
}
if { ![file exists [dict get $spefs SS]] && [dict get $options spef] eq "" } {
  read_db $odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $out/extracted.spef
  foreach corner [dict keys $corner_roles] {
    dict set spefs $corner $out/extracted.spef
  }
}
foreach corner [dict keys $corner_roles] {
  set file [dict get $spefs $corner]
  require_file $check $file "parasitics of $corner"
  if { [catch { exec grep -q -m 1 {^\*D_NET} $file }] } {
    check_fail $check "$file holds no extracted net"
  }
}

# SESSIONS
set threads [expr { [info exists ::env(THREADS)] ? $::env(THREADS) : 3 }]
set failures 0
set table {}
foreach mode {func shift} {
  require_file $check [mode_sdc $level $mode $revision] "constraints"
  foreach corner [dict keys $corner_roles] {
    set log $out/${mode}_$corner.log
    set ::env(CLOCK_SLEW_SESSION) [list $mode $corner [dict get $spefs $corner]]
    catch { exec openroad -no_splash -exit -threads $threads [info script] > $log 2>@1 }
    set stream [open $log]
    set text [read $stream]
    close $stream
    if { ![regexp -line {^SESSION (\S+) (\S+) (\S+) (\S+) (\d+)$} $text -> - - worst pin count] } {
      puts "$mode $corner: the session ended without a result, see $log"
      foreach line [lrange [split [string trim $text] \n] end-5 end] {
        puts "  $line"
      }
      incr failures
      continue
    }
    lappend table [format "%-6s %-3s %8.1f ps  %6d pins  %s" $mode $corner $worst $count $pin]
    foreach {- slew over_pin} [regexp -all -inline -line {^OVER \S+ \S+ (\S+) (\S+)$} $text] {
      incr failures
      if { $failures <= 40 } {
        puts [format "%s %s: %.1f ps at %s, over %s ps" $mode $corner $slew $over_pin $limit]
      }
    }
  }
}
unset ::env(CLOCK_SLEW_SESSION)

puts "worst clock slew of $title by mode and corner (limit $limit ps):"
foreach row $table {
  puts "  $row"
}
if { $failures } {
  puts "$check FAIL: $title, $failures pins over the limit or sessions without a result"
  exit 1
}
puts "$check PASS: $title"
