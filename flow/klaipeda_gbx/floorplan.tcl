source [file join [file dirname [info script]] .. scan_swap.tcl]

# outline
#
# The die is as tall as the four ports stacked with their channels, and
# the port stack is as wide as one port. The column to the east of the
# stack takes the rest of the width, which is the larger of two widths:
#
#   for the utilization, the column's rows less the macros with their
#   halos and the PLL keep-out must hold the top's cells after the scan
#   swap at 52%, so with A the cell area, u the utilization, H the core
#   height, M the macros' area with halos, and e the rows' loss at the
#   stack and the east edge,
#     (W - e) H - M - (W / 2)(H / 8) = A / u
#     W = (A / u + M + e H) / (H - H / 16)
#
#   for the band layout, from west to east: the halo at the port's east
#   edge, the deskew registers of one band at the same utilization, the
#   halo on the pin edge of the west stack, two macros with a halo
#   between them, and the halo at the east edge.
#
# Where the second is larger, the top starts below 52% and the log says
# by how much.
#
# A strip of rows west of the stack holds the buffers of the host ports,
# and one at the east edge those of the line ports, each beside its pins.
#
# The first layout's netlist has 1,125.4 um2 of cells and 2,688 flip-flops
# to swap (+196.0 um2). 52% asks for a column of 20.78 um, less than the
# two stacks with their halos, and the bands ask for 28.42 um, so the
# bands set the column and the top starts at about 22%.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
set margin 1.08
set channel $::env(PORT_CHANNEL)
set strip $::env(PORT_BUFFER_STRIP)
set halo $::env(MACRO_ROWS_HALO_X)
set utilization [expr { $::env(FLOORPLAN_UTILIZATION) / 100.0 }]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr { [$master getWidth] / double($unit) }]
  set height [expr { [$master getHeight] / double($unit) }]
  if { [$master getName] == "gbx_port" } {
    set port_width $width
    set port_height $height
  } elseif { [$master isBlock] } {
    set ram_width $width
    set macro_area [expr { $macro_area + ($width + 2 * $halo) * ($height + 2 * $halo) }]
  } else {
    set cell_area [expr { $cell_area + $width * $height }]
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
set area [expr { $cell_area + $scan_area }]

# The ports sit on a 0.192 um grid, where the M4 and M6 tracks meet. Each
# of the four is snapped down, so the stack may grow by up to four steps,
# and the core is a whole number of rows.
set stack [expr { 4 * ($port_height + 0.192) + 3 * $channel }]
set core_height [expr { ceil($stack / $row_height - 1e-6) * $row_height }]
set die_height [expr { $core_height + 2 * $margin }]
set loss [expr { $halo + $margin }]
set for_utilization [expr { ($area / $utilization + $macro_area + $loss * $core_height) \
  / ($core_height - $core_height / 16.0) }]
set registers [expr { $area / $utilization / (4 * $port_height) }]
set for_bands [expr { $halo + $registers + $halo + 2 * $ram_width + $halo + 2 * $halo + $strip + $margin }]
set column [expr { ceil(max($for_utilization, $for_bands) / $site_width) * $site_width }]
set die_width [expr { $margin + $strip + $port_width + $column }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $die_width - $margin }] [expr { $die_height - $margin }]]
set ::env(TOP_REGISTER_WIDTH) [format "%.3f" $registers]

set rows [expr { ($column - $loss) * $core_height - $macro_area - $column / 2 * $die_height / 8 }]
puts [format "outline: cells %.1f um2, scan swap %d flip-flops +%.1f um2, %d synchronizer stages kept" \
  $cell_area [llength $candidates] $scan_area $synchronizers]
puts [format "outline: column %.2f um for %.0f%%, %.2f um for the bands, %.3f um taken" \
  $for_utilization [expr { 100 * $utilization }] $for_bands $column]
puts [format "outline: die %.3f x %.3f um, column %.1f%% of the width, utilization about %.1f%%" \
  $die_width $die_height [expr { 100 * $column / $die_width }] [expr { 100 * $area / $rows }]]
