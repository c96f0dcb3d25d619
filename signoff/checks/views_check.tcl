source $::env(CHECKS_DIR)/load.tcl

# Crossings inside the ports keep the bounds of the port's own constraints,
# as in the flat timing check. Both descriptions get them, so that the two
# differ in the port's model alone.
foreach clock [get_clocks {hrx_clk_* htx_clk_* lrx_clk_* ltx_clk_*}] {
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to $clock
  set_max_delay -ignore_clock_latency 1000 -from $clock -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to $clock
  set_false_path -hold -from $clock -to [get_clocks core_clk]
}

# paths that both descriptions hold
# The timing view holds no path that starts and ends inside a port, so
# the flat side is judged on the paths that end at the top's own
# endpoints and on those that pass a port's pins.
set edge [get_pins u_port_*/*]
set top_endpoints {}
foreach pin [sta::endpoints] {
  if {![string match u_port_*/* [get_full_name $pin]]} {
    lappend top_endpoints $pin
  }
}
puts "pins on the port edges [llength $edge], endpoints at the top [llength $top_endpoints]"

# The worst path of each path group as well as the worst of all, because
# the worst of all is often a path that no port takes part in.
set groups [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]
foreach {check side} {setup max hold min} {
  foreach {selection through} [list top [list -to $top_endpoints] edge [list -through $edge]] {
    set worst ""
    foreach group $groups {
      set ends [find_timing_paths -path_delay $side {*}$through -path_group [list $group] -group_path_count 1]
      if {![llength $ends]} {
        continue
      }
      set slack [get_property [lindex $ends 0] slack]
      puts "group $check $selection [string map {" " _} $group] [format %.1f $slack]"
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      puts "figure $check $selection none"
      continue
    }
    puts "figure $check $selection [format %.1f $worst]"
    report_checks -path_delay $side {*}$through -format full_clock -digits 1
  }
}

# every path, those inside the ports too on the flat side
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
