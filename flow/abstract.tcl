set constraints_file [file normalize [file join [file dirname [info script]] .. constraints $::env(DESIGN_NAME) func.sdc]]

source $::env(SCRIPTS_DIR)/load.tcl

# The views are timed in function mode. The layout's constraints add
# scan_clk on core_clk and leave test_mode free, so a view written from
# them ties the SerDes ports to core_clk.
#
# The set_driving_cell lines are left out. They name the slow library,
# which a session of another corner lacks, and the driver's delay would
# go into every arc.
set stage $::env(ABSTRACT_SOURCE)
set constraints [open $constraints_file]
set views [open $::env(RESULTS_DIR)/views.sdc w]
foreach line [split [read $constraints] "\n"] {
  if { ![string match set_driving_cell* $line] } {
    puts $views $line
  }
}
close $constraints
close $views

load_design $stage.odb views.sdc
if { [file exists $::env(RESULTS_DIR)/$stage.spef] } {
  read_spef $::env(RESULTS_DIR)/$stage.spef
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

foreach corner $::env(CORNERS) {
  write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
}
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
