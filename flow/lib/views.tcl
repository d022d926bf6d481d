source $::env(SCRIPTS_DIR)/util.tcl
set project [file normalize [file join [file dirname [info script]] .. ..]]
set level $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
# A level whose own configuration reads views from VIEW_DIR (the top) writes
# its hand-off views to HANDOFF_DIR.
set view_dir [expr { [info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : $::env(VIEW_DIR) }]
file mkdir $view_dir

# ONE CORNER PER SESSION
# With several corners loaded, write_timing_model gives every view the slow
# clock-to-output, which would hide hold misses at the top.
switch $corner {
  slow { set lib_files $::env(SLOW_LIB_FILES) }
  fast { set lib_files $::env(FAST_LIB_FILES) }
  typical {
    if { [info exists ::env(TYPICAL_LIB_FILES)] } {
      set lib_files $::env(TYPICAL_LIB_FILES)
    } else {
      set lib_files [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
    }
  }
  default { utl::error FLW 960 "No corner $corner, only slow, typical and fast." }
}
foreach lib_file $lib_files {
  read_liberty $lib_file
}
read_db $::env(RESULTS_DIR)/6_final.odb

# PARASITICS
# The kit has one set of extraction rules, so every corner gets the same
# wires and only the cells differ.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $view_dir/${level}_$corner.spef
read_spef $view_dir/${level}_$corner.spef

# CONSTRAINTS WITHOUT DRIVERS
# abstract_view leaves set_driving_cell out of the SDC. write_timing_model
# would otherwise count the clock driver into every arc, and the top adds its
# own drivers.
set ::abstract_view 1
set ::clock_tree_built 1
# A revision other than A0 has constraints of its own (sdc/LEVEL.func.REVISION.sdc).
if { [info exists ::env(VIEW_REVISION)] && $::env(VIEW_REVISION) != "a0" } {
  source $project/sdc/$level.func.$::env(VIEW_REVISION).sdc
} else {
  source $project/sdc/$level.func.sdc
}
set_propagated_clock [all_clocks]

# VIEWS
write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  write_verilog -remove_cells [find_physical_only_masters] $view_dir/$level.v
}
report_worst_slack -max
report_worst_slack -min
