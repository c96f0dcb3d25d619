source [file join [file dirname [info script]] .. pin_edges.tcl]
source [file join [file dirname [info script]] .. scan_swap.tcl]

set block [ord::get_db_block]
set tech [$block getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_left [micron [$die xMin]]
set die_right [micron [$die xMax]]
set die_bottom [micron [$die yMin]]
set die_top [micron [$die yMax]]
set margin [micron [expr { [$core xMin] - [$die xMin] }]]
set halo $::env(MACRO_ROWS_HALO_X)
set channel $::env(PORT_CHANNEL)
set strip $::env(PORT_BUFFER_STRIP)

proc snap { value step } {
  return [expr { floor($value / $step + 1e-6) * $step }]
}

proc snap_up { value step } {
  return [expr { ceil($value / $step - 1e-6) * $step }]
}

proc fix_macro { name x y orientation } {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# port stack
#
# u_port_0 is at the north. Ports 0 and 2 are mirrored about the x axis,
# so the clock pins of ports 0 and 1 face each other across their channel,
# as do those of ports 2 and 3.
#
# Each port is moved down from its place in the stack until one of its M4
# pins and one of its M6 pins fall on the top's tracks, which puts all of
# them there. A mirrored port's pins count from its top edge, and the port
# is not a whole number of M6 tracks high, so a grid alone would leave them
# off track. Both layers meet only because their tracks start at the same
# offset (see the tracks script).
set port_master [[ord::get_db] findMaster gbx_port]
set port_width [micron [$port_master getWidth]]
set port_height [micron [$port_master getHeight]]
set track_pins {}
foreach layer_name {M4 M6} {
  set layer [$tech findLayer $layer_name]
  set tracks [[$block findTrackGrid $layer] getGridY]
  foreach mterm [$port_master getMTerms] {
    if { [$mterm getSigType] != "SIGNAL" } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box getTechLayer] == $layer } {
          set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
        }
      }
    }
  }
  lappend track_pins [list $pin_y [lindex $tracks 0] [expr { [lindex $tracks 1] - [lindex $tracks 0] }]]
}

proc port_on_tracks { top orientation height track_pins } {
  for { set y [expr { $top - $height }] } { $y > $top - $height - 400 } { incr y -1 } {
    set fits 1
    foreach entry $track_pins {
      lassign $entry pin_y origin step
      set at [expr { $orientation == "MX" ? $y + $height - $pin_y : $y + $pin_y }]
      if { ($at - $origin) % $step != 0 } {
        set fits 0
      }
    }
    if { $fits } {
      return $y
    }
  }
  utl::error FLW 913 "no place for a port with its pins on the tracks below [micron $top] um"
}

set y [$core yMax]
for { set port 0 } { $port < 4 } { incr port } {
  set orientation [expr { $port % 2 ? "R0" : "MX" }]
  set y [port_on_tracks $y $orientation [$port_master getHeight] $track_pins]
  set port_y($port) [micron $y]
  fix_macro u_port_$port [expr { $margin + $strip }] [micron $y] $orientation
  set y [expr { $y - [dbu $channel] }]
}
set column [expr { $margin + $strip + $port_width }]

# PLL keep-out, the east half of the column for an eighth of the height
set middle [expr { ($die_bottom + $die_top) / 2 }]
set keepout_left [expr { ($column + $die_right) / 2 }]
set keepout_bottom [expr { $middle - ($die_top - $die_bottom) / 16 }]
set keepout_top [expr { $middle + ($die_top - $die_bottom) / 16 }]
set keepout [list [dbu $keepout_left] [dbu $keepout_bottom] [dbu $die_right] [dbu $keepout_top]]
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}

# The tap step places end caps under a blockage, so the rows stop short of it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= [lindex $keepout 1] || [$box yMin] >= [lindex $keepout 3] } {
    continue
  }
  set site [$row getSite]
  set spacing [$row getSpacing]
  lassign [$row getOrigin] row_x row_y
  set sites [expr { ([lindex $keepout 0] - [dbu $halo] - $row_x) / $spacing }]
  set name [$row getName]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  if { $sites > 0 } {
    odb::dbRow_create $block $name $site $row_x $row_y $orientation HORIZONTAL $sites $spacing
  }
}

# deskew macros
#
# Each port has the four macros of its two host lanes, with their pins
# facing west. Lane 0 of the port is on the side of the port's lane 0
# pins, north for ports 1 and 3, and inside a lane the half nearer the
# lane's bit 0 pins, bits 63:0, is on the side of bit 0.
#
# band_stacks: one stack of four a band, centred on the band. The stacks
# of ports 1 and 2 move clear of the keep-out, and those of ports 0 and 3
# move on past them where they meet.
#
# keepout_groups: the north group (ports 0 and 1) stands on the keep-out
# and the south group (ports 2 and 3) hangs below it, each two macros
# wide and four high, the west macro of a lane taking bits 63:0 and the
# east one bits 127:64. The ports nearer the middle take the levels next
# to the keep-out.
set ram_master ""
foreach inst [$block getInsts] {
  if { [regexp {u_ram_(\d+)_(\d+)} [$inst getName] -> lane half] && [[$inst getMaster] isBlock] } {
    set ram($lane,$half) [$inst getName]
    set ram_master [$inst getMaster]
  }
}
set ram_width [micron [$ram_master getWidth]]
set ram_height [micron [$ram_master getHeight]]
set core_bottom [micron [$core yMin]]
set core_top [micron [$core yMax]]

# The stacks' pin edges stand on an M5 track and on the site grid. With
# the edges 6 nm off an M5 track, the router reached the M4 pins with wires
# that ran into the macros and broke spacing to their supply pins, about
# 200 times a stack.
set m5_grid [$block findTrackGrid [$tech findLayer M5]]
set m5_tracks [$m5_grid getGridX]
set m5_origin [lindex $m5_tracks 0]
set m5_pitch [expr { [lindex $m5_tracks 1] - $m5_origin }]

proc on_m5_track { x origin pitch } {
  set x [dbu $x]
  while { ($x - $origin) % $pitch != 0 } {
    incr x [dbu 0.054]
  }
  return [micron $x]
}

# the port's lanes, north first, each as its two halves north first
proc port_lanes { port } {
  set north_lane [expr { 2 * $port + ($port % 2 ? 0 : 1) }]
  set south_lane [expr { 2 * $port + ($port % 2 ? 1 : 0) }]
  if { $port % 2 } {
    return [list $north_lane $south_lane {0 1}]
  }
  return [list $north_lane $south_lane {1 0}]
}

set level [expr { $ram_height + 2 * $halo }]
set west_x [snap [expr { $column + $halo + $::env(TOP_REGISTER_WIDTH) + $halo }] 0.054]
set west_x [on_m5_track $west_x $m5_origin $m5_pitch]

switch $::env(MACRO_ARRANGEMENT) {
  band_stacks {
    set stack_height [expr { 4 * $ram_height + 6 * $halo }]
    for { set port 0 } { $port < 4 } { incr port } {
      set bottom($port) [snap [expr { $port_y($port) + ($port_height - $stack_height) / 2 }] 2.16]
    }
    set bottom(1) [snap_up [expr { max($bottom(1), $keepout_top + $halo) }] 2.16]
    set bottom(0) [snap_up [expr { max($bottom(0), $bottom(1) + $stack_height + 2 * $halo) }] 2.16]
    set bottom(2) [snap [expr { min($bottom(2), $keepout_bottom - $halo - $stack_height) }] 2.16]
    set bottom(3) [snap [expr { min($bottom(3), $bottom(2) - 2 * $halo - $stack_height) }] 2.16]
    if { $bottom(0) + $stack_height > $core_top || $bottom(3) < $core_bottom } {
      utl::error FLW 943 "the stacks of four do not fit between the keep-out and the core edges"
    }
    for { set port 0 } { $port < 4 } { incr port } {
      lassign [port_lanes $port] north_lane south_lane halves
      set y [expr { $bottom($port) + $stack_height - $ram_height }]
      foreach lane [list $north_lane $south_lane] {
        foreach half $halves {
          fix_macro $ram($lane,$half) $west_x $y R0
          set y [expr { $y - $level }]
        }
      }
    }
  }
  keepout_groups {
    set east_x [snap_up [expr { $west_x + $ram_width + 2 * $halo }] 0.054]
    set east_x [on_m5_track $east_x $m5_origin $m5_pitch]
    set north_y [snap_up [expr { $keepout_top + $halo }] 2.16]
    set south_y [snap [expr { $keepout_bottom - $halo - $ram_height }] 2.16]
    foreach port {1 0} {
      lassign [port_lanes $port] north_lane south_lane
      foreach lane [list $south_lane $north_lane] {
        fix_macro $ram($lane,0) $west_x $north_y R0
        fix_macro $ram($lane,1) $east_x $north_y R0
        set north_y [expr { $north_y + $level }]
      }
    }
    foreach port {2 3} {
      lassign [port_lanes $port] north_lane south_lane
      foreach lane [list $north_lane $south_lane] {
        fix_macro $ram($lane,0) $west_x $south_y R0
        fix_macro $ram($lane,1) $east_x $south_y R0
        set south_y [expr { $south_y - $level }]
      }
    }
    if { $north_y - $level + $ram_height > $core_top || $south_y + $level < $core_bottom } {
      utl::error FLW 943 "the macro groups do not fit between the keep-out and the core edges"
    }
  }
}

# pins
#
# Host pins face the ports' own pins across the west margin. Line pins of
# a band spread over its east edge, outside the keep-out, in the order of
# the port's line pins.
set corner 2.0
foreach port_name [ports_like *] {
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  set port_term ""
  if { $net != "NULL" } {
    foreach term [$net getITerms] {
      if { [[$term getInst] getMaster] == $port_master } {
        set port_term $term
      }
    }
  }
  if { $port_term == "" } {
    continue
  }
  set box [$port_term getBBox]
  set pin_y [micron [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  if { [regexp {^(hrx|htx)_} $port_name] } {
    place_pin -pin_name $port_name -layer M4 -location [list $die_left $pin_y] -force_to_die_boundary
  } elseif { [regexp {^(lrx|ltx)_} $port_name] } {
    regexp {u_port_(\d)} [[$port_term getInst] getName] -> port
    lappend line_pins($port) [list $pin_y $port_name]
  }
}
for { set port 0 } { $port < 4 } { incr port } {
  set low [expr { $port_y($port) + $corner }]
  set high [expr { $port_y($port) + $port_height - $corner }]
  if { $port == 1 } {
    set low [expr { max($low, $keepout_top + $corner) }]
  } elseif { $port == 2 } {
    set high [expr { min($high, $keepout_bottom - $corner) }]
  }
  set names {}
  foreach entry [lsort -real -decreasing -index 0 $line_pins($port)] {
    lappend names [lindex $entry 1]
  }
  place_edge_pins $names east M6 $high $low
}

# M1 to M5 are closed over the keep-out, so core_clk enters on M6
place_edge_pins core_clk east M6 [expr { $middle + 1.0 }] [expr { $middle - 1.0 }]

# The core reset enters beside core_clk. From there its tree reaches the
# ports' pins at the two channels over about 160 um, where the north end
# is 380 um from the farthest, more than its 250 ps share allows.
place_edge_pins core_rst_n east M6 [expr { $middle - 1.5 }] [expr { $middle - 3.5 }]

# configuration and test at the north end of the column, and anything left
set north [concat [ports_like cfg_in*] [ports_like cfg_out*] scan_clk test_mode scan_en \
  [ports_like scan_in*] [ports_like scan_out*]]
foreach port_name [ports_like *] {
  set bterm [$block findBTerm $port_name]
  if { [llength [$bterm getBPins]] == 0 && [lsearch -exact $north $port_name] < 0 } {
    utl::warn FLW 912 "port $port_name has no side of its own; placed on the north edge"
    lappend north $port_name
  }
}

# The pins take one M5 track in two, 0.096 um a pin. Where the column is
# narrower than that, the row of pins goes on west over port 0's margin.
set north_span [expr { 2 * [micron $m5_pitch] * ([llength $north] + 2) }]
set north_west [expr { min($column + $corner, $die_right - $corner - $north_span) }]
puts [format "north pins: %d over %.2f um from x = %.2f" [llength $north] \
  [expr { $die_right - $corner - $north_west }] $north_west]
place_edge_pins $north north M5 $north_west [expr { $die_right - $corner }]

scan_swap
