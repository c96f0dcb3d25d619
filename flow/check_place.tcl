source $::env(SCRIPTS_DIR)/load.tcl

set stage [expr { [info exists ::env(CHECK_PLACE_STAGE)] ? $::env(CHECK_PLACE_STAGE) : "3_3_place_gp" }]
set failed {}

proc check_result { name problems passed fault } {
  global failed
  if { [llength $problems] == 0 } {
    puts "check_place: $name passed, $passed"
  } else {
    puts "check_place: $name FAILED, [llength $problems] $fault, such as [join [lrange $problems 0 4] {, }]"
    lappend failed $name
  }
}

# object queries that match nothing
#
# The queries are wrapped while the constraints are read, because OpenSTA
# only warns about a pattern that finds no object and goes on.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command check_place_$command
  proc $command { args } [string map [list COMMAND $command] {
    global unmatched
    set found [uplevel 1 [list check_place_COMMAND {*}$args]]
    set script [file normalize [info script]]
    if { [llength $found] == 0 && [lsearch -exact $args -quiet] < 0
         && ![string match $::env(SCRIPTS_DIR)/* $script] && ![string match $::env(PLATFORM_DIR)/* $script] } {
      lappend unmatched "COMMAND [lindex $args end] in [file tail [info script]]"
    }
    return $found
  }]
}

# The first file sets the constraints that are timed, and the others are
# only read for their queries, once the endpoints are checked.
set constraints $::env(CHECK_PLACE_SDC)
set first [open $::env(RESULTS_DIR)/check_place.sdc w]
puts $first "source [file normalize [lindex $constraints 0]]"
close $first
load_design $stage.odb check_place.sdc

# unconstrained endpoints
#
# check_setup also lists endpoints that only a set_max_delay from an
# unclocked input reaches, such as the reset pins of a partition, so each
# listed endpoint is looked up again and counts if no path ends there.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set listing [sta::redirect_string_end]
set endpoints {}
foreach line [split $listing "\n"] {
  if { ![regexp {^\s+(\S+)$} $line -> name] } {
    continue
  }
  set endpoint [get_pins -quiet $name]
  if { [llength $endpoint] == 0 } {
    set endpoint [get_ports -quiet $name]
  }
  if { [llength [find_timing_paths -to $endpoint -path_delay max]] == 0 } {
    lappend endpoints $name
  }
  if { [llength $endpoints] >= 20 } {
    break
  }
}
check_result "endpoints" $endpoints "all constrained by [file tail [lindex $constraints 0]]" \
  "endpoints unconstrained by [file tail [lindex $constraints 0]] (counted up to 20)"

foreach file [lrange $constraints 1 end] {
  if { [catch { read_sdc $file } message] } {
    lappend unmatched "[file tail $file] stopped: $message"
  }
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ""
  rename check_place_$command $command
}
check_result "constraint queries" $unmatched "every query in [llength $constraints] files matches" \
  "queries match nothing"

# macros: placed, fixed, inside the core, upright or mirrored, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
set misplaced {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  if { ![$inst isFixed] } {
    lappend misplaced "$name [$inst getPlacementStatus]"
    continue
  }
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend misplaced "$name outside the core"
  }
  if { [lsearch -exact {R0 MX MY R180} [$inst getOrient]] < 0 } {
    lappend misplaced "$name turned [$inst getOrient]"
  }
}
for { set first 0 } { $first < [llength $macros] } { incr first } {
  set a [[lindex $macros $first] getBBox]
  for { set second [expr { $first + 1 }] } { $second < [llength $macros] } { incr second } {
    set b [[lindex $macros $second] getBBox]
    if { min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) \
        && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin]) } {
      lappend misplaced "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
    }
  }
}
check_result "macro placement" $misplaced "[llength $macros] macros fixed, inside the core and apart" \
  "faults in [llength $macros] macros"

# supply pins on a supply net
set open_supplies {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    incr supply_pins
    set net [$term getNet]
    if { $net == "NULL" || ![$net isSpecial] || [$net getSigType] != $type } {
      lappend open_supplies "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
}
check_result "supplies" $open_supplies "$supply_pins supply pins connected" \
  "of $supply_pins supply pins on no supply net"

if { [llength $failed] > 0 } {
  puts "check_place: $::env(DESIGN_NAME) $stage failed: [join $failed {, }]"
  exit 1
}
puts "check_place: $::env(DESIGN_NAME) $stage passed"
