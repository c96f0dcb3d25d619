source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] clock_window.tcl]

set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
if { [file exists $::env(RESULTS_DIR)/$stage.spef] } {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} elseif { [string match 5_* $stage] || [string match 6_* $stage] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set_case_analysis 0 [get_ports {test_mode scan_en}]

# gates and trunks
set block [ord::get_db_block]
set points {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend points $name/CLK
  } elseif { [string match *_trunk $name] || [string match *_channel $name] } {
    lappend points $name/A
  }
}
foreach scene $::env(CORNERS) {
  puts "trunks $scene"
  puts [format "%-28s %8s %8s %8s" point early late middle]
  foreach point [lsort $points] {
    lassign [clock_arrival [get_pins $point] $scene] early late
    puts [format "%-28s %8.1f %8.1f %8.1f" $point $early $late [expr { ($early + $late) / 2 }]]
  }

  set windows [port_windows $scene]
  set middles {}
  set port_first 1e9
  set port_last -1e9
  set port_latest -1e9
  foreach window $windows {
    lassign $window pin early late first last latest
    lappend middles [expr { ($early + $late) / 2 }]
    set port_first [expr { min($port_first, $first) }]
    set port_last [expr { max($port_last, $last) }]
    set port_latest [expr { max($port_latest, $latest) }]
    puts [format "%-28s %8.1f %8.1f %8.1f   registers %6.1f to %6.1f" $pin $early $late \
      [expr { ($early + $late) / 2 }] $first $last]
  }
  set middles [lsort -real $middles]
  lassign [top_sinks $scene] count low mean high latest
  set center [port_center $windows]
  puts [format "trunk arrivals: %.1f to %.1f ps, spread %.1f ps" [lindex $middles 0] [lindex $middles end] \
    [expr { [lindex $middles end] - [lindex $middles 0] }]]
  puts [format "top registers: %d, %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $count $low $high $mean \
    [expr { $high - $low }]]
  lassign [top_sinks $scene macros] macro_count macro_low macro_mean macro_high macro_latest
  puts [format "top macros: %d clock pins, %.1f to %.1f ps, mean %.1f ps" $macro_count $macro_low \
    $macro_high $macro_mean]
  puts [format "port registers: %.1f to %.1f ps, centre %.1f ps, top mean less centre %.1f ps" \
    $port_first $port_last $center [expr { $mean - $center }]]
  puts [format "block skew: %.1f ps over the registers, %.1f ps with the macros" \
    [expr { max($high, $port_last) - min($low, $port_first) }] \
    [expr { max($high, $port_last, $macro_high) - min($low, $port_first, $macro_low) }]]
  puts [format "insertion: %.1f ps at the latest top sink, %.1f ps at the latest port register" \
    [expr { max($latest, $macro_latest) }] $port_latest]
}
