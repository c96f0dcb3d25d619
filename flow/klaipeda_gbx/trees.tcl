# The resizer strings the loads of a long input net along one line of
# buffers, so the reset and test control inputs get trees of their own,
# which are kept from it.

proc tree_point { term } {
  set box [$term getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc tree_groups { items span fanout } {
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width [expr { [lindex $xs end] - [lindex $xs 0] }]
  set height [expr { [lindex $ys end] - [lindex $ys 0] }]
  if { [llength $items] == 1 || ($width + $height <= $span && [llength $items] <= $fanout) } {
    return [list $items]
  }
  set index [expr { $width > $height ? 1 : 2 }]
  set sorted [lsort -integer -index $index $items]
  set cut [expr { [llength $sorted] / 2 }]
  return [concat [tree_groups [lrange $sorted 0 [expr { $cut - 1 }]] $span $fanout] \
    [tree_groups [lrange $sorted $cut end] $span $fanout]]
}

# moves a load to another net, also on a buffer of the scan_en tree, which
# is kept from the placer
proc tree_move { term net } {
  set inst [$term getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $term disconnect
  $term connect $net
  $inst setDoNotTouch $kept
}

proc tree_buffer { name x y } {
  global tree_count tree_kept
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(TREE_BUFFER)]
  set buffer [odb::dbInst_create $block $master "${name}_tree_$tree_count"]
  set net [odb::dbNet_create $block "${name}_tree_net_$tree_count"]
  incr tree_count
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  odb::dbIntProperty_create $buffer planned_x $x
  odb::dbIntProperty_create $buffer planned_y $y
  foreach term [$buffer getITerms] {
    if { [$term isOutputSignal] } {
      $term connect $net
    } elseif { [$term isInputSignal] } {
      set input $term
    }
  }
  lappend tree_kept $buffer $net
  return [list $input $net]
}

# repeaters from a driver at (x, y) to one load
proc tree_reach { name net x y term reach } {
  lassign [tree_point $term] to_x to_y
  set length [expr { abs($to_x - $x) + abs($to_y - $y) }]
  set steps [expr { int(ceil(double($length) / $reach)) }]
  for { set step 1 } { $step < $steps } { incr step } {
    set fraction [expr { double($step) / $steps }]
    lassign [tree_buffer $name [expr { round($x + ($to_x - $x) * $fraction) }] \
      [expr { round($y + ($to_y - $y) * $fraction) }]] input next
    $input connect $net
    set net $next
  }
  tree_move $term $net
}

proc build_tree { port_name } {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set span [expr { round($::env(TREE_SPAN) * $unit) }]
  set reach [expr { round($::env(TREE_REACH) * $unit) }]
  set fanout $::env(TREE_FANOUT)
  set bterm [$block findBTerm $port_name]
  set root [$bterm getNet]
  if { $root == "NULL" } {
    utl::error FLW 920 "tree: port $port_name drives no net"
  }

  # groups split across the longer side of their box, level by level
  set items {}
  foreach term [$root getITerms] {
    if { [$term isInputSignal] } {
      lappend items [concat $term [tree_point $term]]
    }
  }
  set loads [llength $items]
  while { 1 } {
    set groups [tree_groups $items $span $fanout]
    if { [llength $groups] == [llength $items] } {
      break
    }
    set items {}
    foreach group $groups {
      if { [llength $group] == 1 } {
        lappend items [lindex $group 0]
        continue
      }
      set x 0
      set y 0
      foreach item $group {
        incr x [lindex $item 1]
        incr y [lindex $item 2]
      }
      set x [expr { $x / [llength $group] }]
      set y [expr { $y / [llength $group] }]
      lassign [tree_buffer $port_name $x $y] input net
      foreach item $group {
        tree_move [lindex $item 0] $net
      }
      $input connect $root
      lappend items [list $input $x $y]
    }
  }

  # repeaters on long connections, from the root down
  set nets [list $root]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      lassign [tree_point $bterm] x y
    } else {
      lassign [[$driver getInst] getLocation] x y
    }
    foreach term [$net getITerms] {
      if { ![$term isInputSignal] } {
        continue
      }
      set inst [$term getInst]
      if { [string match "${port_name}_tree_*" [$inst getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] } {
            lappend nets [$output getNet]
          }
        }
      }
      lassign [tree_point $term] to_x to_y
      if { abs($to_x - $x) + abs($to_y - $y) > $reach } {
        tree_reach $port_name $net $x $y $term $reach
      }
    }
  }
  return $loads
}

global tree_count tree_kept
set tree_count 0
foreach port_name $::env(TREE_PORTS) {
  set tree_kept {}
  set loads [build_tree $port_name]
  foreach object $tree_kept {
    $object setDoNotTouch 1
  }
  [[[ord::get_db_block] findBTerm $port_name] getNet] setDoNotTouch 1
  puts "tree: $port_name, $loads loads, [expr { [llength $tree_kept] / 2 }] buffers"
}
