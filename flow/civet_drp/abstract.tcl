set project [file normalize [file join [file dirname [info script]] .. ..]]
set level $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# ONE CORNER PER SESSION
# With several corners loaded, write_timing_model gives every view the slow clock-to-output, which
# would hide hold misses at the top.
switch $corner {
  slow { set lib_files $::env(SLOW_LIB_FILES) }
  fast { set lib_files $::env(FAST_LIB_FILES) }
  typical { set lib_files [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  default { utl::error FLW 960 "No corner $corner, only slow, typical and fast." }
}
foreach lib_file $lib_files {
  read_liberty $lib_file
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# CONSTRAINTS WITHOUT DRIVERS
# The SDC is read with abstract_view set, which leaves out set_driving_cell. write_timing_model would
# otherwise count the clock driver into every arc, and the top adds its own drivers.
set tree_built [expr { ![regexp {^[123]_} $stage] }]
set ::abstract_view 1
if { $tree_built } {
  set ::clock_tree_built 1
}
source $project/sdc/$level.func.sdc

# PARASITICS
set spef $::env(RESULTS_DIR)/$stage.spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if { $tree_built } {
  set_propagated_clock [all_clocks]
}

# VIEWS
# The model carries the tree inside the partition but no source latency, which the top supplies.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
utl::info FLW 961 "Wrote the $corner view of $level from $stage."
