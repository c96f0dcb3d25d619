source [file join [file dirname [info script]] .. scan_swap.tcl]

# outline
#
# The core is sized from the cell area that the placement will start with,
# that is after every DFFHQN except the synchronizer stages has become an
# SDFH (0.0729 um2 more for each), at the starting utilization of 58%. The
# core is square, because the 480 host pins on the west edge and about
# 1,000 pins on the east edge need far less than its side. A margin of
# 1.08 um (four rows) keeps the rails and the pins clear of each other.
#
# The first layout's netlist has 7,278.5 um2 of cells and 13,636 flip-flops
# to swap (+994.1 um2), so 8,272.6 um2 / 0.58 = 14,263 um2 of core, a side
# of 119.4 um: 444 rows (119.88 um) by 119.016 um, and a die of 121.176 by
# 122.040 um. The log gives these figures for every run.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
set margin 1.08
set utilization [expr { $::env(FLOORPLAN_UTILIZATION) / 100.0 }]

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

set core_area [expr { ($cell_area + $scan_area) / $utilization }]
# The row count is 4 more than a multiple of 8, which puts the M4 pins of
# a port that the top mirrors about the x axis on the top's M4 tracks.
set rows [expr { int(ceil(sqrt($core_area) / $row_height)) }]
set rows [expr { $rows + (12 - $rows % 8) % 8 }]
set core_height [expr { $rows * $row_height }]
set core_width [expr { ceil($core_area / $core_height / $site_width) * $site_width }]
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

puts [format "outline: cells %.1f um2, scan swap %d flip-flops +%.1f um2, %d synchronizer stages kept" \
  $cell_area [llength $candidates] $scan_area $synchronizers]
puts [format "outline: core %.3f x %.3f um at %.1f%%, die %.3f x %.3f um" \
  $core_width $core_height [expr { 100.0 * ($cell_area + $scan_area) / ($core_width * $core_height) }] \
  $die_width $die_height]
