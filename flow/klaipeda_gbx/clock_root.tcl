# The mux, the six gates and their enable registers are placed together
# at the core clock's root, at mid-height just west of the keep-out. Each
# port gate drives a trunk of two buffers, one beside the gate and one in
# the column beside the channel of its pair of ports, which drives the
# clock pin. Ports 0 and 1 share the north channel and ports 2 and 3 the
# south one, and both channels lie one port height from the root, so the
# four trunks have the same length and buffer count. These cells are
# fixed and kept from the resizer and the tree builder.

proc clock_root_row { x y } {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { [$box yMin] <= $y && [$box yMax] > $y && [$box xMin] <= $x && [$box xMax] > $x } {
      return $row
    }
  }
  utl::error FLW 931 "clock root: no row at ($x, $y)"
}

# Places a cell in the row at (x, y), at the first free sites from x
# toward the west, or toward the east with -east.
proc clock_root_place { inst x y { direction west } } {
  set block [ord::get_db_block]
  set row [clock_root_row $x $y]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set taken {}
  foreach other [$block getInsts] {
    set cell [$other getBBox]
    if { $other != $inst && [$other isFixed] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin] } {
      lappend taken [list [$cell xMin] [$cell xMax]]
    }
  }
  if { $direction == "west" } {
    set x [expr { $x - $width }]
    set step [expr { -$site }]
  } else {
    set step $site
  }
  set x [expr { [$box xMin] + (($x - [$box xMin]) / $site) * $site }]
  while { $x >= [$box xMin] && $x + $width <= [$box xMax] } {
    set free 1
    foreach span $taken {
      if { $x < [lindex $span 1] && $x + $width > [lindex $span 0] } {
        set free 0
      }
    }
    if { $free } {
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      return [list $x [expr { $x + $width }]]
    }
    incr x $step
  }
  utl::error FLW 930 "clock root: no room for [$inst getName] in [$row getName]"
}

proc clock_root_buffer { name master_name input_net } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  foreach term [$buffer getITerms] {
    if { [$term isOutputSignal] } {
      $term connect $net
    } elseif { [$term isInputSignal] } {
      $term connect $input_net
    }
  }
  $buffer setDoNotTouch 1
  return [list $buffer $net]
}

# the register behind a gate's enable, through inverters and buffers
proc clock_root_enable_register { gate } {
  set net [[$gate findITerm ENA] getNet]
  for { set step 0 } { $step < 4 } { incr step } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [[$inst getMaster] isSequential] } {
      return $inst
    }
    set inputs {}
    foreach term [$inst getITerms] {
      if { [$term isInputSignal] } {
        lappend inputs $term
      }
    }
    if { [llength $inputs] != 1 } {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr { ([$die yMin] + [$die yMax]) / 2 }]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# the keep-out is the placement blockage on the east edge
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box xMax] == [$die xMax] && [$box yMin] < $middle && [$box yMax] > $middle } {
    set keepout_west [$box xMin]
  }
}

# gates, told apart by the loads they drive, the group gates by their macros
set ports {}
set groups {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set port ""
  foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [[[$term getInst] getMaster] getName] == "gbx_port" && [[$term getMTerm] getName] == "core_clk" } {
      set port [$term getInst]
    }
  }
  if { $port != "" } {
    lappend ports [list [lindex [$port getLocation] 1] $inst $port]
  } else {
    set sum 0
    set count 0
    foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
      if { [$term isInputSignal] && [[[$term getInst] getMaster] isBlock] } {
        incr sum [lindex [[$term getInst] getLocation] 1]
        incr count
      }
    }
    lappend groups [list [expr { $sum / max(1, $count) }] $inst]
  }
}
set ports [lsort -integer -decreasing -index 0 $ports]
set groups [lsort -integer -decreasing -index 0 $groups]
if { [llength $ports] != 4 || [llength $groups] != 2 } {
  utl::error FLW 932 "clock root: [llength $ports] port gates and [llength $groups] group gates"
}
set mux [[[[lindex $ports 0 1] findITerm CLK] getNet] getFirstOutput]
set mux [$mux getInst]

# root cluster
#
# The mux takes the row at the middle, next to the keep-out. The gates of
# the north trunks take the two rows above it and those of the south
# trunks the two below, the group gates the rows beyond, and each enable
# register and trunk buffer sits west of its gate.
set east 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] <= $middle && [$box yMax] > $middle && [$box xMax] <= $keepout_west } {
    set east [expr { max($east, [$box xMax] - 1) }]
  }
}
set trunk_master BUFx16f_ASAP7_75t_L
set channel_master BUFx6f_ASAP7_75t_L

clock_root_place $mux $east $middle
$mux setDoNotTouch 1

set gates {}
foreach entry $ports offset {2 1 -1 -2} {
  lappend gates [lindex $entry 1] $offset
}
foreach entry $groups offset {3 -3} {
  lappend gates [lindex $entry 1] $offset
}
foreach {gate offset} $gates {
  set gate_y [expr { $middle + $offset * $row_height + $row_height / 2 }]
  set west [lindex [clock_root_place $gate $east $gate_y] 0]
  $gate setDoNotTouch 1
  set register [clock_root_enable_register $gate]
  if { $register != "" } {
    set west [lindex [clock_root_place $register $west $gate_y] 0]
  }
  set place_west($gate) [list $west $gate_y]
}

# trunks
#
# The channel buffers of a pair stand on the two rows that meet nearest to
# the middle of the channel, at the column's west end, each on the side of
# its own port's pin.
foreach { upper lower } {0 1 2 3} {
  set upper_box [[lindex $ports $upper 2] getBBox]
  set lower_box [[lindex $ports $lower 2] getBBox]
  set channel [expr { ([$upper_box yMin] + [$lower_box yMax]) / 2 }]
  set boundary [[[lindex [$block getRows] 0] getBBox] yMin]
  set boundary [expr { $boundary + round(double($channel - $boundary) / $row_height) * $row_height }]
  set column [expr { [$upper_box xMax] + round(1.08 * $unit) + 1 }]
  set channel_y($upper) [expr { $boundary + $row_height / 2 }]
  set channel_y($lower) [expr { $boundary - $row_height / 2 }]
  set channel_x($upper) $column
  set channel_x($lower) $column
}

foreach entry $ports index {0 1 2 3} {
  lassign $entry port_y gate port
  set name [string map {.u_icg ""} [$gate getName]]
  set gate_net [[$gate findITerm GCLK] getNet]
  set pin [$port findITerm core_clk]

  lassign [clock_root_buffer ${name}_trunk $trunk_master $gate_net] root_buffer trunk_net
  lassign $place_west($gate) west gate_y
  clock_root_place $root_buffer $west $gate_y

  lassign [clock_root_buffer ${name}_channel $channel_master $trunk_net] channel_buffer channel_net
  clock_root_place $channel_buffer $channel_x($index) $channel_y($index) east

  $pin disconnect
  $pin connect $channel_net
  foreach net [list $gate_net $trunk_net $channel_net] {
    $net setDoNotTouch 1
  }
  puts [format "clock root: %s trunk from (%.2f, %.2f) to (%.2f, %.2f)" $name \
    [expr { [lindex [$root_buffer getLocation] 0] / double($unit) }] \
    [expr { [lindex [$root_buffer getLocation] 1] / double($unit) }] \
    [expr { [lindex [$channel_buffer getLocation] 0] / double($unit) }] \
    [expr { [lindex [$channel_buffer getLocation] 1] / double($unit) }]]
}
