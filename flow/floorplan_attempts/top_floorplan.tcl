source [file join [file dirname [info script]] .. scan_swap.tcl]

# outline
#
# As for the level's own floorplan, the die is as tall as the four ports
# stacked with their channels, the port stack is one port wide, and the
# column takes the larger of the width for 52% and the width of a band.
# Only the band changes with the arrangement, from west to east:
#
#   band_stacks: the port's halo, the deskew registers of one band at 52%,
#   one stack of four macros with its halos, the line buffer strip and
#   the margin.
#
#   keepout_groups: the port's halo, a register channel one scan
#   flip-flop wide, so that the trunk's channel buffers and the registers
#   nearest the port pins keep a row beside the ports' east edges, two
#   stacks with their halos, the line buffer strip and the margin. The
#   deskew registers take the column's rows beyond the groups.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
set margin 1.08
set channel $::env(PORT_CHANNEL)
set strip $::env(PORT_BUFFER_STRIP)
set halo $::env(MACRO_ROWS_HALO_X)
set utilization [expr { $::env(FLOORPLAN_UTILIZATION) / 100.0 }]
set arrangement $::env(MACRO_ARRANGEMENT)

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
set scan_width 0.0
foreach inst $candidates {
  set master [$inst getMaster]
  set scan [scan_master $master]
  set scan_area [expr { $scan_area + ([$scan getWidth] - [$master getWidth]) * [$master getHeight] \
    / double($unit * $unit) }]
  set scan_width [expr { max($scan_width, [$scan getWidth] / double($unit)) }]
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
switch $arrangement {
  band_stacks {
    set registers [expr { $area / $utilization / (4 * $port_height) }]
    set for_bands [expr { $halo + $registers + $halo + $ram_width + $halo + $strip + $margin }]
  }
  keepout_groups {
    set registers [expr { ceil($scan_width / $site_width - 1e-6) * $site_width }]
    set for_bands [expr { $halo + $registers + 2 * ($halo + $ram_width + $halo) + $strip + $margin }]
  }
  default {
    utl::error FLW 941 "unknown macro arrangement $arrangement"
  }
}
set column [expr { ceil(max($for_utilization, $for_bands) / $site_width) * $site_width }]
set die_width [expr { $margin + $strip + $port_width + $column }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $die_width - $margin }] [expr { $die_height - $margin }]]
set ::env(TOP_REGISTER_WIDTH) [format "%.3f" $registers]

set rows [expr { ($column - $loss) * $core_height - $macro_area - $column / 2 * $die_height / 8 }]
puts [format "outline: cells %.1f um2, scan swap %d flip-flops +%.1f um2, %d synchronizer stages kept" \
  $cell_area [llength $candidates] $scan_area $synchronizers]
puts [format "outline: %s, port %.3f x %.3f um, registers %.3f um" $arrangement $port_width $port_height $registers]
puts [format "outline: column %.2f um for %.0f%%, %.2f um for the bands, %.3f um taken" \
  $for_utilization [expr { 100 * $utilization }] $for_bands $column]
puts [format "outline: die %.3f x %.3f um, %.1f of %.1f um2 frozen, column %.1f%% of the width, utilization about %.1f%%" \
  $die_width $die_height [expr { $die_width * $die_height }] $::env(TOP_FROZEN_AREA) \
  [expr { 100 * $column / $die_width }] [expr { 100 * $area / $rows }]]
if { $die_width * $die_height > $::env(TOP_FROZEN_AREA) + 1e-3 } {
  utl::warn FLW 942 "the die exceeds the top's frozen area"
}
