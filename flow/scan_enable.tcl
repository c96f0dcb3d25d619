# Buffer tree for scan_en, built once the chains are stitched: the loads
# are split across the longer side of their box until each group fits one
# buffer, which is placed at the centre of its group, and so on
# for the buffers, level by level. The tree is kept from the timing-driven
# placement, which would otherwise strip it and buffer the net anew, many
# levels deep, and is released once that placement is done.
proc enable_groups { terms fanout } {
  set count [llength $terms]
  set groups [expr { ($count + $fanout - 1) / $fanout }]
  if { $groups <= 1 } {
    return [list $terms]
  }
  set xs {}
  set ys {}
  set keyed {}
  foreach term $terms {
    lassign [[$term getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    lappend keyed [list $term $x $y]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr { [lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0] ? 1 : 2 }]
  set sorted {}
  foreach entry [lsort -integer -index $index $keyed] {
    lappend sorted [lindex $entry 0]
  }
  set cut [expr { $count * ($groups / 2) / $groups }]
  return [concat [enable_groups [lrange $sorted 0 [expr { $cut - 1 }]] $fanout] \
    [enable_groups [lrange $sorted $cut end] $fanout]]
}

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(SCAN_BUFFER)]
set fanout $::env(SCAN_ENABLE_FANOUT)

set count 0
set deepest 0
set roots {}
set kept {}
foreach inst [$block getInsts] {
  set term [$inst findITerm SE]
  if { $term != "NULL" && [$inst findITerm SI] != "NULL" && [$term getNet] != "NULL" } {
    dict set roots [[$term getNet] getName] [$term getNet]
  }
}

dict for {name root} $roots {
  set terms {}
  foreach term [$root getITerms] {
    if { [$term isInputSignal] } {
      lappend terms $term
    }
  }
  set level 0
  while { [llength $terms] > $fanout } {
    set inputs {}
    foreach group [enable_groups $terms $fanout] {
      set buffer [odb::dbInst_create $block $master "scan_en_buffer_$count"]
      set net [odb::dbNet_create $block "scan_en_net_$count"]
      set x 0
      set y 0
      foreach term $group {
        lassign [[$term getInst] getLocation] term_x term_y
        incr x $term_x
        incr y $term_y
        $term disconnect
        $term connect $net
      }
      $buffer setLocation [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]
      $buffer setPlacementStatus PLACED
      lappend kept $buffer $net
      foreach term [$buffer getITerms] {
        if { [$term isOutputSignal] } {
          $term connect $net
        } elseif { [$term isInputSignal] } {
          $term connect $root
          lappend inputs $term
        }
      }
      incr count
    }
    set terms $inputs
    incr level
  }
  set deepest [expr { max($deepest, $level) }]
}
foreach object $kept {
  $object setDoNotTouch 1
}
puts "scan_en: [dict size $roots] nets drive scan enables, $count buffers added in up to $deepest levels"

# new buffers join the supply nets
global_connect
