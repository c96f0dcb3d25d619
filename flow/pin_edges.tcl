proc micron { dbu } {
  return [expr { double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc dbu { um } {
  return [expr { round($um * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# ports of a pattern, in bus order
proc ports_like { pattern } {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

# Spreads ports evenly over the tracks of one layer between two points of
# an edge, in the order given, starting at 'from'.
proc place_edge_pins { names edge layer_name from to } {
  if { [llength $names] == 0 } {
    return
  }
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set die [$block getDieArea]
  set low [dbu [expr { min($from, $to) }]]
  set high [dbu [expr { max($from, $to) }]]

  if { $edge == "west" || $edge == "east" } {
    set all [$grid getGridY]
  } else {
    set all [$grid getGridX]
  }
  set tracks {}
  foreach track $all {
    if { $track >= $low && $track <= $high } {
      lappend tracks $track
    }
  }
  if { $from > $to } {
    set tracks [lreverse $tracks]
  }

  set count [llength $names]
  set step [expr { double([llength $tracks]) / $count }]
  if { $step < 2.0 } {
    utl::error FLW 910 "$count pins do not fit on $layer_name of the $edge edge from $from to $to"
  }
  for { set index 0 } { $index < $count } { incr index } {
    set track [lindex $tracks [expr { int(($index + 0.5) * $step) }]]
    switch $edge {
      west { set location [list [micron [$die xMin]] [micron $track]] }
      east { set location [list [micron [$die xMax]] [micron $track]] }
      south { set location [list [micron $track] [micron [$die yMin]]] }
      north { set location [list [micron $track] [micron [$die yMax]]] }
    }
    place_pin -pin_name [lindex $names $index] -layer $layer_name -location $location \
      -force_to_die_boundary
  }
}
