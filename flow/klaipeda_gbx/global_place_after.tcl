source [file join [file dirname [info script]] .. scan_enable_release.tcl]

# The placer draws the port buffers out of their strips, and they go back
# to their planned places there.
set block [ord::get_db_block]
set returned 0
foreach inst [$block getInsts] {
  if { ![string match port_buffer_* [$inst getName]] } {
    continue
  }
  set x [odb::dbIntProperty_find $inst planned_x]
  set y [odb::dbIntProperty_find $inst planned_y]
  if { $x != "NULL" && $y != "NULL" } {
    $inst setLocation [$x getValue] [$y getValue]
    incr returned
  }
}
puts "port buffers: $returned returned to their strips"

# The placer also pulls a tree's repeaters together toward their loads,
# which left 370 um of test_mode wire on one net, while the places planned
# before placement left up to 0.75 ns of slew at loads that moved. Each
# tree buffer goes to the mean of its driver and its loads as placed, in
# rounds, so that a chain of repeaters spreads evenly along its path.
proc pin_point { term } {
  set box [$term getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set trees {}
foreach inst [$block getInsts] {
  if { [regexp {^(core_rst_n|scan_en|test_mode)_tree_\d+$} [$inst getName]] } {
    lappend trees $inst
  }
}
for { set round 0 } { $round < 20 } { incr round } {
  foreach inst $trees {
    set points {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if { $net == "NULL" || [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
        continue
      }
      if { [$term isInputSignal] } {
        foreach other [$net getITerms] {
          if { [$other isOutputSignal] } {
            lappend points [pin_point $other]
          }
        }
        foreach port [$net getBTerms] {
          lappend points [pin_point $port]
        }
      } else {
        foreach other [$net getITerms] {
          if { [$other isInputSignal] } {
            lappend points [pin_point $other]
          }
        }
      }
    }
    if { [llength $points] == 0 } {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    $inst setLocation [expr { $x / [llength $points] }] [expr { $y / [llength $points] }]
  }
}
puts "trees: [llength $trees] buffers placed between their drivers and loads"
