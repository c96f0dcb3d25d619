source [file join [file dirname [info script]] .. pin_edges.tcl]
source [file join [file dirname [info script]] clock_window.tcl]

# On the global routes the top's trees came out about 20 ps later than
# the ports' window, so they are balanced again before timing is repaired.
# The flow's repair after global routing is off, because its buffering
# into and over the ports overflowed the column, and the hook repairs
# timing alone. The guides are written again for the nets that changed.
set_propagated_clock [all_clocks]
balance_clock_window -global_routing
repair_timing_helper {*}$::env(REPAIR_TIMING_ARGS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
