# Arrivals of the core clock at the gates, the port clock pins and the
# top's own sinks, and the window of the ports' registers, which is the
# pin's arrival plus the clock tree paths of the port's timing view.
# Arrivals are the midpoint of early and late, as the port budgets count.

proc clock_arrival { pin scene } {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set head "(core_clk ^) r "
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
    return {}
  }
  return [list $early $late]
}

# the clock tree paths of a pin in a Liberty file, as {min max} at a slew
proc clock_tree_paths { library cell pin slew } {
  set file [open $library]
  set text [read $file]
  close $file
  set templates {}
  foreach { match name index } [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*index_1\("([^"]*)"\)} $text] {
    dict set templates $name [split $index ","]
  }
  set start [string first "cell (\"$cell\")" $text]
  if { $start < 0 } {
    set start [string first "cell(\"$cell\")" $text]
  }
  set start [string first "pin(\"$pin\")" $text $start]
  set end [string first "\n    pin(" $text [expr { $start + 1 }]]
  set body [string range $text $start $end]
  set result {}
  foreach kind { min_clock_tree_path max_clock_tree_path } {
    set at [string first "timing_type : $kind" $body]
    regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $body -> template values
    set values [split $values ","]
    set index [dict get $templates $template]
    set value [lindex $values end]
    for { set i 1 } { $i < [llength $index] } { incr i } {
      set low [lindex $index [expr { $i - 1 }]]
      set high [lindex $index $i]
      if { $slew <= $high } {
        set fraction [expr { max(0.0, ($slew - $low) / ($high - $low)) }]
        set before [lindex $values [expr { $i - 1 }]]
        set value [expr { $before + $fraction * ([lindex $values $i] - $before) }]
        break
      }
    }
    lappend result $value
  }
  return $result
}

proc port_library { scene } {
  set variable [expr { $scene == "fast" ? "FAST_LIB_FILES" : "SLOW_LIB_FILES" }]
  foreach library $::env($variable) {
    if { [string match *gbx_port_${scene}.lib $library] } {
      return $library
    }
  }
  utl::error FLW 940 "no timing view of gbx_port for $scene"
}

# {pin early late first last latest} of each port clock pin: the window of
# its registers' midpoints, and the latest late arrival among them
proc port_windows { scene } {
  set library [port_library $scene]
  set windows {}
  foreach inst [get_cells -quiet *] {
    if { [get_property $inst ref_name] != "gbx_port" } {
      continue
    }
    set pin [get_pins [get_full_name $inst]/core_clk]
    lassign [clock_arrival $pin $scene] early late
    set slew [get_property $pin slew_max]
    lassign [clock_tree_paths $library gbx_port core_clk $slew] shortest longest
    set middle [expr { ($early + $late) / 2 }]
    lappend windows [list [get_full_name $pin] $early $late [expr { $middle + $shortest }] \
      [expr { $middle + $longest }] [expr { $late + $longest }]]
  }
  return [lsort -index 0 $windows]
}

# midpoints of the top's own registers, or of its macros' clock pins:
# {count min mean max latest}
proc top_sinks { scene { kind registers } } {
  set block [ord::get_db_block]
  set count 0
  set sum 0.0
  set low 1e9
  set high -1e9
  set latest -1e9
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if { [string match u_port_* $name] } {
      continue
    }
    set inst [$block findInst [string range $name 0 [expr { [string last / $name] - 1 }]]]
    if { [[$inst getMaster] isBlock] != ($kind == "macros") } {
      continue
    }
    set arrival [clock_arrival $pin $scene]
    if { $arrival == {} } {
      continue
    }
    lassign $arrival early late
    set middle [expr { ($early + $late) / 2 }]
    incr count
    set sum [expr { $sum + $middle }]
    set low [expr { min($low, $middle) }]
    set high [expr { max($high, $middle) }]
    set latest [expr { max($latest, $late) }]
  }
  return [list $count $low [expr { $sum / max(1, $count) }] $high $latest]
}

proc port_center { windows } {
  set sum 0.0
  foreach window $windows {
    lassign $window name early late first last
    set sum [expr { $sum + ($first + $last) / 2 }]
  }
  return [expr { $sum / [llength $windows] }]
}

# Delays the top's trees, or else the port gates, by buffers on the net
# that feeds the port gates, until the top's mean arrival at SS is within
# 10 ps of the ports' window centre.
proc balance_clock_window { parasitics { aim 0.0 } } {
  set block [ord::get_db_block]
  set port_gates {}
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
      if { [string match *_trunk [[$term getInst] getName]] } {
        lappend port_gates $inst
      }
    }
  }
  set root_net [[[lindex $port_gates 0] findITerm CLK] getNet]
  foreach gate $port_gates {
    if { [[$gate findITerm CLK] getNet] != $root_net } {
      utl::error FLW 941 "clock balance: the port gates hang on different nets"
    }
  }

  set balance_master BUFx4f_ASAP7_75t_L
  set step 0
  set limit 8
  set name_base clock_balance_[string map {- {}} $parasitics]
  estimate_parasitics $parasitics
  while { 1 } {
    set center [port_center [port_windows slow]]
    lassign [top_sinks slow] count low mean high
    set offset [expr { $center - $mean - $aim }]
    puts [format "clock balance: ports' centre %.1f ps, top's mean %.1f ps (%d sinks), offset %.1f ps from %.1f ps" \
      $center $mean $count $offset $aim]
    if { abs($offset) < 10.0 || ($step > 0 && $offset * $last_offset < 0) } {
      break
    }
    if { $step >= $limit } {
      utl::warn FLW 942 "clock balance: still [format %.1f $offset] ps off after $step buffers"
      break
    }

    # the net where the ports' branch and the top's part, above any
    # balance buffer that an earlier call put in front of the port gates
    set root_net [[[lindex $port_gates 0] findITerm CLK] getNet]
    while { [$root_net getFirstOutput] != "NULL" && \
            [string match clock_balance_*_ports_* [[[$root_net getFirstOutput] getInst] getName]] } {
      set root_net [[[[$root_net getFirstOutput] getInst] findITerm A] getNet]
    }
    set loads {}
    foreach term [$root_net getITerms] {
      set is_port_gate [expr { [lsearch -exact $port_gates [$term getInst]] >= 0 || \
        [string match clock_balance_*_ports_* [[$term getInst] getName]] }]
      if { [$term isInputSignal] && ($offset > 0) != $is_port_gate } {
        lappend loads [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
      }
    }
    if { [llength $loads] == 0 } {
      utl::error FLW 943 "clock balance: no load to delay on [$root_net getName]"
    }
    lassign [[[$root_net getFirstOutput] getInst] getLocation] x y
    set name [expr { $offset > 0 ? "${name_base}_top_$step" : "${name_base}_ports_$step" }]
    foreach gate $port_gates {
      $gate setDoNotTouch 0
    }
    foreach term [$root_net getITerms] {
      if { [string match clock_balance_* [[$term getInst] getName]] } {
        [$term getInst] setDoNotTouch 0
      }
    }
    insert_buffer -buffer_cell $balance_master -load_pins $loads -buffer_name $name \
      -net_name ${name}_net -location [list [micron $x] [micron $y]]
    foreach gate $port_gates {
      $gate setDoNotTouch 1
    }
    detailed_placement
    estimate_parasitics $parasitics
    set last_offset $offset
    incr step
  }
  foreach inst [$block getInsts] {
    if { [string match ${name_base}_* [$inst getName]] } {
      $inst setDoNotTouch 1
    }
  }
  puts "clock balance: $step buffers"
}
