# Timing is repaired here rather than in the flow's own step after global
# routing, so that hold repair takes the same options as after the tree.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper {*}$::env(REPAIR_TIMING_ARGS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
