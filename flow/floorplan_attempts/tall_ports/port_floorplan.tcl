source [file join [file dirname [info script]] .. .. scan_swap.tcl]

# outline
#
# The port keeps its frozen area and changes shape only. Its height comes
# from the top, where each band holds one stack of four deskew macros and
# the stacks of ports 1 and 2 must clear the PLL keep-out. Above the
# keep-out the column holds the stacks of ports 0 and 1, each 4 h + 3 (2 g)
# tall with h the macro height and g the halo, with a halo at the keep-out,
# two between the stacks and one at the core edge, and one 2.16 um step
# for the snap of each stack. The keep-out reaches D / 16 above the middle
# of a die D tall, and the core edge is a margin below the die edge, so
#   7 D / 16 - margin >= 2 (4 h + 6 g) + 4 g + 2 (2.16)
# and the port is a quarter of D less the margins and channels.
#
# The width is the frozen area over that height. The core loses the
# margin on a longer perimeter than the square port's, so the start is a
# little above 58%, and the log says by how much.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
set margin 1.08
set halo 1.08
set channel 2.16
set stack_step 2.16
set frozen_area $::env(PORT_FROZEN_AREA)

set ram_lef [open $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef]
regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} [read $ram_lef] -> ram_width ram_height
close $ram_lef

set stack [expr { 4 * $ram_height + 6 * $halo }]
set north [expr { 2 * $stack + 4 * $halo + 2 * $stack_step }]
set top_die [expr { 16.0 * ($north + $margin) / 7.0 }]
set needed [expr { ($top_die - 2 * $margin - 3 * $channel) / 4.0 - 0.192 }]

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

# The row count is 4 more than a multiple of 8, as for the square port, so
# that a mirrored port's M4 pins fall on the top's M4 tracks.
set rows [expr { int(ceil(($needed - 2 * $margin) / $row_height - 1e-6)) }]
set rows [expr { $rows + (12 - $rows % 8) % 8 }]
set core_height [expr { $rows * $row_height }]
set die_height [expr { $core_height + 2 * $margin }]
set core_width [expr { floor(($frozen_area / $die_height - 2 * $margin) / $site_width + 1e-6) * $site_width }]
set die_width [expr { $core_width + 2 * $margin }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

puts [format "outline: cells %.1f um2, scan swap %d flip-flops +%.1f um2, %d synchronizer stages kept" \
  $cell_area [llength $candidates] $scan_area $synchronizers]
puts [format "outline: stack of four %.2f um, top die at least %.2f um, port at least %.2f um high" \
  $stack $top_die $needed]
puts [format "outline: core %.3f x %.3f um at %.1f%%, die %.3f x %.3f um, %.1f of %.1f um2 frozen" \
  $core_width $core_height [expr { 100.0 * ($cell_area + $scan_area) / ($core_width * $core_height) }] \
  $die_width $die_height [expr { $die_width * $die_height }] $frozen_area]
if { $die_width * $die_height > $frozen_area + 1e-3 } {
  utl::error FLW 940 "the port outline exceeds its frozen area"
}
