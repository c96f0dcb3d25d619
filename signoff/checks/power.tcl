source $::env(CHECKS_DIR)/load.tcl

# an earlier stage of the top, written out for the flat run
if {[info exists ::env(CHECK_WRITE)]} {
  write_verilog $::env(CHECK_WRITE).v
  estimate_parasitics -placement -spef_file $::env(CHECK_WRITE).spef
  exit
}

# A clock takes its activity from its definition, not from the dump, so a clock that the run kept
# stopped is removed and its port takes the dumped activity. Case analysis on the clock port would
# do the same, but report_power crashes on it.
set stopped {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[lsearch -exact $::env(CHECK_QUIET) [get_full_name $source]] >= 0} {
      lappend stopped $clock
      break
    }
  }
}
puts "stopped clocks: [llength $stopped] ([join [lmap clock $stopped {get_name $clock}]])"
foreach clock $stopped {
  delete_clock $clock
}

read_saif -scope dut $::env(CHECK_SAIF)
puts "activity $::env(CHECK_ROLE)"
report_activity_annotation
report_power -digits 6
