source [file join [file dirname [info script]] .. pin_edges.tcl]
source [file join [file dirname [info script]] .. scan_swap.tcl]

# Chains are cut by clock domain, then ordered by clock branch and by
# location. A hop between two clock gates' branches sees their skew in
# shift, which took about 4,000 hold buffers in the port when the whole
# domain was ordered by location alone. Each gate's registers now follow
# one another, and the branches are taken in the order of their centres.
proc scan_snake { keyed band } {
  set rows {}
  foreach entry $keyed {
    lassign $entry x y item
    set row [expr { int($y / $band) }]
    if { $row % 2 } {
      set x [expr { -$x }]
    }
    lappend rows [list $row $x $item]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# A register whose clock passes an odd number of inverters on its way from
# the clock mux takes the falling edge.
proc scan_falling { net } {
  set inverted 0
  for { set depth 0 } { $net != "NULL" && $depth < 8 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match INV* $master] } {
      set inverted [expr { !$inverted }]
      set input [$inst findITerm A]
    } elseif { [string match BUF* $master] } {
      set input [$inst findITerm A]
    } elseif { [string match ICG* $master] } {
      set input [$inst findITerm CLK]
    } else {
      break
    }
    set net [$input getNet]
  }
  return $inverted
}

# The falling-edge branches come first, so that a chain has at most one
# hop from a falling to a rising register and none the other way. On a
# hop from rising to falling, the falling register would take the new bit
# in the same cycle, and the chain would shift one bit short. The two
# lists come back apart, so that each chain can take its share of both.
proc scan_order { registers band } {
  set branches {}
  foreach inst $registers {
    set clock [[$inst findITerm CLK] getNet]
    set key [expr { $clock == "NULL" ? "" : [$clock getName] }]
    dict lappend branches $key $inst
  }
  set falling {}
  set rising {}
  dict for {key members} $branches {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    set centre [list [expr { $sum_x / $count }] [expr { $sum_y / $count }] $key]
    set clock [[[lindex $members 0] findITerm CLK] getNet]
    if { $clock != "NULL" && [scan_falling $clock] } {
      lappend falling $centre
    } else {
      lappend rising $centre
    }
  }
  set lists {}
  foreach centres [list $falling $rising] {
    set ordered {}
    foreach key [scan_snake $centres [expr { 2 * $band }]] {
      set keyed {}
      foreach inst [dict get $branches $key] {
        lassign [$inst getLocation] x y
        lappend keyed [list $x $y $inst]
      }
      lappend ordered {*}[scan_snake $keyed $band]
    }
    lappend lists $ordered
  }
  return $lists
}

proc scan_net { bterm } {
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# The RTL ties the scan outputs low. Their old drivers are removed, and
# each output gets a buffer of its own from the last register of its chain.
proc scan_output { bterm register index } {
  set block [ord::get_db_block]
  set old [$bterm getNet]
  if { $old != "NULL" } {
    $bterm disconnect
    if { [llength [$old getBTerms]] == 0 } {
      set loads 0
      foreach term [$old getITerms] {
        if { [$term isInputSignal] } {
          incr loads
        }
      }
      set driver [$old getFirstOutput]
      if { $loads == 0 && $driver != "NULL" } {
        set inst [$driver getInst]
        set outputs 0
        foreach term [$inst getITerms] {
          if { [$term isOutputSignal] } {
            incr outputs
          }
        }
        if { $outputs == 1 } {
          odb::dbInst_destroy $inst
        }
      }
      if { [llength [$old getITerms]] == 0 } {
        odb::dbNet_destroy $old
      }
    }
  }

  set output [$register findITerm QN]
  set from [$output getNet]
  if { $from == "NULL" } {
    set from [odb::dbNet_create $block "scan_link_$index"]
    $output connect $from
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_BUFFER)] "scan_out_buffer_$index"]
  set to [odb::dbNet_create $block "scan_out_net_$index"]
  foreach term [$buffer getITerms] {
    if { [$term isInputSignal] } {
      $term connect $from
    } elseif { [$term isOutputSignal] } {
      $term connect $to
    }
  }
  $bterm connect $to
  lassign [$register getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Each scan input gets a buffer of its own beside the chain's first
# register, kept from repair. A chain that starts on a falling-edge
# register needs no hold delay there, and repair took the flow's port
# buffer out of that path, so the pin met the register directly.
proc scan_input { bterm index register } {
  set block [ord::get_db_block]
  set from [scan_net $bterm]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_BUFFER)] "scan_in_buffer_$index"]
  set to [odb::dbNet_create $block "scan_in_net_$index"]
  foreach term [$buffer getITerms] {
    if { [$term isInputSignal] } {
      $term connect $from
    } elseif { [$term isOutputSignal] } {
      $term connect $to
    }
  }
  lassign [$register getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  return $to
}

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set first_bit $::env(SCAN_FIRST_BIT)
set longest $::env(SCAN_CHAIN_LENGTH)

# The flow skips its placement without pins when the floorplan has placed
# every pin, so the first global placement is run here.
set placed 0
set unplaced 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isCore] } {
    if { [$inst isPlaced] } {
      incr placed
    } else {
      incr unplaced
    }
  }
}
if { $unplaced > $placed } {
  global_placement -density $::env(PLACE_DENSITY)
}

# registers by domain
set domains {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SI] != "NULL" && [$inst findITerm SE] != "NULL" } {
    dict lappend domains [scan_domain $inst] $inst
  }
}

# Every domain starts with one chain, and the others go one at a time to
# the domain whose chains are longest, which gives the shortest longest
# chain that the ports allow.
set chains {}
dict for {domain registers} $domains {
  dict set chains $domain 1
}
if { [dict size $domains] > $chain_count } {
  utl::error FLW 920 "scan has [dict size $domains] clock domains and only $chain_count chains"
}
for { set total [dict size $domains] } { $total < $chain_count } { incr total } {
  set worst ""
  set worst_length 0.0
  dict for {domain registers} $domains {
    set length [expr { [llength $registers] / double([dict get $chains $domain]) }]
    if { $length > $worst_length } {
      set worst $domain
      set worst_length $length
    }
  }
  dict incr chains $worst
}
dict for {domain registers} $domains {
  set length [expr { int(ceil([llength $registers] / double([dict get $chains $domain]))) }]
  if { $length > $longest } {
    utl::warn FLW 921 "scan chains of $domain hold up to $length registers, over the aim of $longest"
  }
}

# stitch
#
# Each chain of a domain takes an equal share of its falling-edge registers
# and then of its rising-edge ones, so that it ends on a rising-edge
# register wherever the domain has one for each chain, and scan_out is
# launched on the rising edge.
set enable [scan_net [$block findBTerm scan_en]]
set index 0
foreach domain [lsort [dict keys $domains]] {
  lassign [scan_order [dict get $domains $domain] [dbu 10.0]] falling_order rising_order
  set count [dict get $chains $domain]
  for { set chain 0 } { $chain < $count } { incr chain } {
    set bit [expr { $first_bit + $index }]
    set registers {}
    foreach part [list $falling_order $rising_order] {
      set size [llength $part]
      set start [expr { $chain * $size / $count }]
      set end [expr { ($chain + 1) * $size / $count - 1 }]
      lappend registers {*}[lrange $part $start $end]
    }
    set previous [scan_input [$block findBTerm "scan_in\[$bit\]"] $bit [lindex $registers 0]]
    foreach inst $registers {
      [$inst findITerm SI] connect $previous
      [$inst findITerm SE] connect $enable
      set previous [[$inst findITerm QN] getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
        [$inst findITerm QN] connect $previous
      }
    }
    set last [lindex $registers end]
    scan_output [$block findBTerm "scan_out\[$bit\]"] $last $bit
    set falling 0
    foreach inst $registers {
      incr falling [scan_falling [[$inst findITerm CLK] getNet]]
    }
    puts [format "scan chain %d: %s, %d registers, %d on the falling edge, ends on the %s edge" $bit \
      [expr { $domain == "" ? "unclocked" : $domain }] [llength $registers] $falling \
      [expr { [scan_falling [[$last findITerm CLK] getNet]] ? "falling" : "rising" }]]
    incr index
  }
}

source [file join [file dirname [info script]] .. scan_enable.tcl]
