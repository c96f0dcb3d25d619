source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_rehearsal_start.odb 5_rehearsal_start.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set module $::env(REHEARSAL_SPARE)
set min_slack $::env(REHEARSAL_MIN_SLACK)
set max_loads $::env(REHEARSAL_MAX_LOADS)

proc read_extracted { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
read_extracted $::env(RESULTS_DIR)/5_rehearsal_start.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# the released cells
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}
puts "rehearsal: [dict size $released] cells in the released database"

# the spare pair, inputs on the module's low tie and outputs open
set tie_cell [$block findInst ${module}_tielo]
if { $tie_cell == "NULL" } {
  utl::error FLW 971 "rehearsal: no spare module $module"
}
set tie [[$tie_cell findITerm L] getNet]
set pair {}
set centre_x 0
set centre_y 0
foreach role { inv0 inv1 } {
  set inst [$block findInst ${module}_$role]
  if { $inst == "NULL" || [[$inst getMaster] getName] != "INVx1_ASAP7_75t_R" } {
    utl::error FLW 972 "rehearsal: $module has no spare inverter $role"
  }
  if { $tie == "NULL" || [[$inst findITerm A] getNet] != $tie || [[$inst findITerm Y] getNet] != "NULL" } {
    utl::error FLW 973 "rehearsal: ${module}_$role is in use"
  }
  set box [$inst getBBox]
  set centre_x [expr { $centre_x + ([$box xMin] + [$box xMax]) / 4 }]
  set centre_y [expr { $centre_y + ([$box yMin] + [$box yMax]) / 4 }]
  lappend pair $inst
}
lassign $pair inverter_0 inverter_1

# Candidate nets join one combinational gate to at most a few others, off
# the clock network and clear of ports, registers, ties and spares. Each
# is ranked by its farthest pin from the pair.
set candidates {}
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]
       || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver ""
  set loads {}
  set usable 1
  set distance 0
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [$inst getMaster]
    if { [$master isSequential] || [string match TIE* [$master getName]]
         || [string match "$::env(SPARE_PREFIX)*" [$inst getName]] } {
      set usable 0
      break
    }
    if { [$term isOutputSignal] } {
      if { $driver != "" } {
        set usable 0
        break
      }
      set driver $term
    } elseif { [$term isInputSignal] } {
      lappend loads $term
    } else {
      set usable 0
      break
    }
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set distance [expr { max($distance, abs($x - $centre_x) + abs($y - $centre_y)) }]
  }
  if { $usable && $driver != "" && [llength $loads] > 0 && [llength $loads] <= $max_loads } {
    lappend candidates [list $distance $net $driver $loads]
  }
}
set candidates [lsort -integer -index 0 $candidates]
puts "rehearsal: [llength $candidates] candidate nets"

# slack through a pin
proc sta_pin { term } {
  return [get_pins -quiet "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}

# the worst at one corner, empty where no path is timed
proc corner_slack { pin corner delay } {
  set worst ""
  foreach path_end [find_timing_paths -through $pin -path_delay $delay -scenes $corner] {
    set slack [get_property $path_end slack]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc slack_table { pin } {
  set table {}
  foreach corner $::env(CORNERS) {
    foreach delay { max min } {
      lappend table $corner $delay [corner_slack $pin $corner $delay]
    }
  }
  return $table
}

proc print_slack { heading table } {
  foreach { corner delay slack } $table {
    set check [expr { $delay == "max" ? "setup" : "hold" }]
    puts [format "rehearsal: %s %s slack at %s %s ps" $heading $check $corner \
      [expr { $slack == "" ? "untimed" : [format %.1f $slack] }]]
  }
}

# the nearest net that is timed with the margin at every corner
set chosen ""
set checked 0
foreach candidate $candidates {
  lassign $candidate distance net driver loads
  set pin [sta_pin $driver]
  if { [llength $pin] != 1 || [get_property $pin is_clock] } {
    continue
  }
  incr checked
  set table [slack_table $pin]
  set timed 1
  foreach { corner delay slack } $table {
    if { $slack == "" || $slack <= $min_slack } {
      set timed 0
    }
  }
  if { $timed } {
    set chosen $candidate
    break
  }
}
if { $chosen == "" } {
  utl::error FLW 974 "rehearsal: no net near $module keeps $min_slack ps at every corner"
}
lassign $chosen distance net driver loads
set net_name [$net getName]
set driver_inst [$driver getInst]
puts [format "rehearsal: net %s chosen, nearest to %s of %d nets checked, farthest pin %.2f um from the pair" \
  $net_name $module $checked [expr { double($distance) / $unit }]]
puts "rehearsal: driven by [$driver_inst getName]/[[$driver getMTerm] getName]\
  ([[$driver_inst getMaster] getName]), fanout [llength $loads]:\
  [join [lmap term $loads { string cat [[$term getInst] getName]/[[$term getMTerm] getName] }] {, }]"
print_slack before [slack_table [sta_pin $driver]]

# driver, inv0, inv1, then the old loads
#
# The spares and their tie net are dont_touch, and the database refuses a
# change of a dont_touch cell's pins (ODB-0370), so the flag is lifted for
# the change and set again after it.
global_route -start_incremental

foreach inst $pair {
  $inst setDoNotTouch 0
}
$tie setDoNotTouch 0
[$inverter_0 findITerm A] disconnect
[$inverter_1 findITerm A] disconnect

set inverted [odb::dbNet_create $block rehearsal_1_3_inverted]
set restored [odb::dbNet_create $block rehearsal_1_3_restored]
[$inverter_0 findITerm A] connect $net
[$inverter_0 findITerm Y] connect $inverted
[$inverter_1 findITerm A] connect $inverted
[$inverter_1 findITerm Y] connect $restored
foreach term $loads {
  $term disconnect
  $term connect $restored
}

foreach inst $pair {
  $inst setDoNotTouch 1
}
$tie setDoNotTouch 1
puts "rehearsal: [$inverter_0 getName] and [$inverter_1 getName] in series on $net_name"

# only the touched nets lose their wires
set touched [list $net $tie $inverted $restored]
foreach touched_net $touched {
  if { [$touched_net getWire] != "NULL" } {
    odb::dbWire_destroy [$touched_net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_rehearsal.rpt
set drc_report $::env(REPORTS_DIR)/5_rehearsal_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 0

foreach touched_net $touched {
  if { [$touched_net getWire] == "NULL" } {
    utl::error FLW 975 "rehearsal: [$touched_net getName] has no wires"
  }
}
if { [file size $drc_report] > 0 } {
  utl::error FLW 976 "rehearsal: detailed routing left violations in $drc_report"
}

# every cell as it was released
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $released $name] } {
    puts "rehearsal: $name added"
    incr added
  } elseif { [dict get $released $name] != [list [[$inst getMaster] getName] [$inst getLocation] \
               [$inst getOrient] [$inst getPlacementStatus]] } {
    puts "rehearsal: $name moved or resized"
    incr changed
  }
}
set removed [expr { [dict size $released] - ([llength [$block getInsts]] - $added) }]
if { $added > 0 || $changed > 0 || $removed > 0 } {
  utl::error FLW 977 "rehearsal: $added cells added, $changed moved or resized, $removed removed"
}
puts "rehearsal: no cell added, moved, removed or resized"

read_extracted $::env(RESULTS_DIR)/5_rehearsal.spef
print_slack after [slack_table [sta_pin [$inverter_1 findITerm Y]]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
