source $::env(SCRIPTS_DIR)/load.tcl

# slow corner alone
set ::env(LIB_FILES) $::env(SLOW_LIB_FILES)
unset ::env(CORNERS)
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# function: the test inputs are held low
set_case_analysis 0 [get_ports -quiet {test_mode scan_en}]

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -format short
report_checks -path_delay max -group_path_count 1 -format full_clock -fields {fanout capacitance}
report_design_area
