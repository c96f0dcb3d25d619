source [file join [file dirname [info script]] .. pin_edges.tcl]
source [file join [file dirname [info script]] .. klaipeda_gbx clock_window.tcl]

# The top's trees are balanced on the global routes with an aim. Once
# extracted, they came out 18 to 32 ps earlier against the ports' window
# than the estimate on the global routes had them. Well ahead of the
# ports' centre, the macros' lead put them up to 75 ps before it and the
# block-wide skew at 121 ps. Behind it, the port inputs of the deskews'
# in_data took 700 and more hold buffers, because those registers capture
# what the ports launch through a short path. The top's mean is therefore
# set CLOCK_BALANCE_AIM later than the ports' centre here. The rest is
# release 1.0's hook.
set_propagated_clock [all_clocks]
balance_clock_window -global_routing $::env(CLOCK_BALANCE_AIM)
repair_timing_helper {*}$::env(REPAIR_TIMING_ARGS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
