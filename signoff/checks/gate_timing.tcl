source $::env(CHECKS_DIR)/load.tcl

foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set name [get_full_name $cell]
  if {![string match "*u_gate_*" $name]} {
    continue
  }
  set pin [get_pins $name/ENA]
  puts "figure setup $name [format %.1f [get_property $pin slack_max]]"
  puts "figure hold $name [format %.1f [get_property $pin slack_min]]"
  report_checks -to $pin -path_delay max -format full_clock -digits 1
  report_checks -to $pin -path_delay min -format full_clock -digits 1
}
