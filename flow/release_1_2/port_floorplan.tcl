source [file join [file dirname [info script]] .. scan_swap.tcl]

# release 1.0's outline
#
# The port keeps the outline that release 1.0 took from its netlist at 58%
# (core 110.268 x 113.400 um, die 112.428 x 115.560 um), so the top keeps
# its stack, pins and trunks. The log gives the utilization that the new
# netlist starts at.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set margin 1.08
set core_width 110.268
set core_height 113.400
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / double($unit * $unit) }]
  }
}
lassign [scan_candidates] candidates synchronizers
set scan_area 0.0
foreach inst $candidates {
  set master [$inst getMaster]
  set scan [scan_master $master]
  set scan_area [expr { $scan_area + ([$scan getWidth] - [$master getWidth]) * [$master getHeight] \
    / double($unit * $unit) }]
}

puts [format "outline: cells %.1f um2, scan swap %d flip-flops +%.1f um2, %d synchronizer stages kept" \
  $cell_area [llength $candidates] $scan_area $synchronizers]
puts [format "outline: core %.3f x %.3f um at %.1f%%, die %.3f x %.3f um" \
  $core_width $core_height [expr { 100.0 * ($cell_area + $scan_area) / ($core_width * $core_height) }] \
  $die_width $die_height]
