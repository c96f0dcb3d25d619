source $::env(CHECKS_DIR)/load.tcl

# Crossings inside the partitions keep the bounds of the partition's own constraints, which the
# top's constraints do not repeat because the partition's timing view holds them.
foreach clock [get_clocks {hrx_clk_* htx_clk_* lrx_clk_* ltx_clk_*}] {
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to $clock
  set_max_delay -ignore_clock_latency 1000 -from $clock -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to $clock
  set_false_path -hold -from $clock -to [get_clocks core_clk]
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -format full_clock -digits 1
report_checks -path_delay min -format full_clock -digits 1
