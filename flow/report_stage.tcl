source $::env(SCRIPTS_DIR)/load.tcl

set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
if { [file exists $::env(RESULTS_DIR)/$stage.spef] } {
  # read once a corner, or the fast corner keeps the slow one's annotation
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
  }
} elseif { [string match 5_* $stage] || [string match 6_* $stage] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# function: the test inputs are held low
set_case_analysis 0 [get_ports -quiet {test_mode scan_en}]

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner $::env(CORNERS) {
  puts "corner $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1
}
foreach corner $::env(CORNERS) {
  puts "latency $corner"
  report_clock_latency -scenes $corner -digits 1
  puts "skew $corner"
  report_clock_skew -setup -scenes $corner -digits 1
}
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 1 -format full_clock -fields {fanout capacitance}
report_checks -path_delay min -group_path_count 1 -format full_clock -fields {fanout capacitance}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts "instances [llength [get_cells *]]"
