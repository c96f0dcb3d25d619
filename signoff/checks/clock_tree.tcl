source $::env(CHECKS_DIR)/load.tcl

# Sinks are grouped by partition instance, and the top's own registers form one more group.
set partitions $::env(CHECK_PARTITIONS)
foreach clock [all_clocks] {
  set name [get_name $clock]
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
  foreach key [array names latest] {
    puts "figure insertion_${name}_$key [format %.1f $latest($key)]"
    puts "figure skew_${name}_$key [format %.1f [expr {$latest($key) - $earliest($key)}]]"
    puts "latest $name $key $last($key)"
  }
}
