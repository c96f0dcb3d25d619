source $::env(CHECKS_DIR)/load.tcl

# A register behind an odd number of inverters takes the clock's falling edge, so its insertion is
# counted from that edge.
proc clock_inverted { pin } {
  set inverted 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 || [get_property $driver is_hierarchical] } {
      break
    }
    set cell [get_cells -of_objects $driver]
    set reference [get_property $cell ref_name]
    if { [string match INV* $reference] } {
      set inverted [expr { !$inverted }]
      set pin [get_pins [get_full_name $cell]/A]
    } elseif { [string match BUF* $reference] || [string match HB* $reference] } {
      set pin [get_pins [get_full_name $cell]/A]
    } elseif { [string match ICG* $reference] } {
      set pin [get_pins [get_full_name $cell]/CLK]
    } else {
      break
    }
  }
  return $inverted
}

# Sinks are grouped by partition instance, and the top's own registers form one more group.
set partitions $::env(CHECK_PARTITIONS)
foreach clock [all_clocks] {
  set name [get_name $clock]
  set falling_edge [expr { [get_property $clock period] / 2.0 }]
  set inverted_sinks 0
  set sinks [all_registers -clock $name -clock_pins]
  if {[llength $sinks] == 0} {
    continue
  }
  array unset earliest
  array unset latest
  foreach pin $sinks {
    set pin_name [get_full_name $pin]
    if {[string match "ICG*" [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      puts "unclocked sink $pin_name"
      continue
    }
    if {[clock_inverted $pin]} {
      set arrival [expr {$arrival - $falling_edge}]
      incr inverted_sinks
    }
    set group top
    foreach partition $partitions {
      if {[string match "$partition/*" $pin_name]} {
        set group $partition
      }
    }
    foreach key [list $group all] {
      if {![info exists earliest($key)] || $arrival < $earliest($key)} {
        set earliest($key) $arrival
      }
      if {![info exists latest($key)] || $arrival > $latest($key)} {
        set latest($key) $arrival
        set last($key) $pin_name
      }
    }
  }
  puts "figure sinks_$name [llength $sinks]"
  puts "figure falling_sinks_$name $inverted_sinks"
  foreach key [array names latest] {
    puts "figure insertion_${name}_$key [format %.1f $latest($key)]"
    puts "figure skew_${name}_$key [format %.1f [expr {$latest($key) - $earliest($key)}]]"
    puts "latest $name $key $last($key)"
  }
}
