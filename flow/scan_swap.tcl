# functional clocks that reach a register's clock pin
proc scan_domain { inst } {
  set clock_pin [get_pins -quiet [$inst getName]/CLK]
  if { $clock_pin == "" } {
    return ""
  }
  set names {}
  foreach clock [get_property $clock_pin clocks] {
    set name [get_name $clock]
    if { $name != $::env(SCAN_CLOCK) } {
      lappend names $name
    }
  }
  return [join [lsort -unique $names] +]
}

# driver of an input pin, looking through buffers and inverters
proc scan_driver { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 8 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return "NULL"
    }
    set inst [$driver getInst]
    set inputs {}
    foreach term [$inst getITerms] {
      if { [$term isInputSignal] } {
        lappend inputs $term
      }
    }
    if { [llength $inputs] != 1 || [[$inst getMaster] isSequential] } {
      return $inst
    }
    set net [[lindex $inputs 0] getNet]
  }
  return "NULL"
}

# Synchronizer stages are found by structure, so that no naming rule of the
# RTL is needed: a first stage takes its D straight from a register of
# another clock domain, and a second stage straight from a first stage.
proc scan_synchronizers {} {
  set block [ord::get_db_block]
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] && [$master isSequential] && [$inst findITerm D] != "NULL" } {
      lappend registers $inst
    }
  }

  set first {}
  foreach inst $registers {
    set driver [scan_driver [$inst findITerm D]]
    if { $driver == "NULL" || [[$driver getMaster] isBlock] || ![[$driver getMaster] isSequential] } {
      continue
    }
    if { [scan_domain $driver] != [scan_domain $inst] } {
      dict set first [$inst getName] 1
    }
  }

  set stages $first
  foreach inst $registers {
    set driver [scan_driver [$inst findITerm D]]
    if { $driver != "NULL" && [dict exists $first [$driver getName]] } {
      dict set stages [$inst getName] 2
    }
  }
  return $stages
}

proc scan_master { master } {
  set name [$master getName]
  if { ![regsub {^DFFHQN(x[0-9]+)} $name {SDFH\1} scan_name] } {
    return "NULL"
  }
  return [[ord::get_db] findMaster $scan_name]
}

proc scan_candidates {} {
  set block [ord::get_db_block]
  set synchronizers [scan_synchronizers]
  set candidates {}
  foreach inst [$block getInsts] {
    if { [dict exists $synchronizers [$inst getName]] } {
      continue
    }
    if { [scan_master [$inst getMaster]] != "NULL" } {
      lappend candidates $inst
    }
  }
  return [list $candidates [dict size $synchronizers]]
}

# The scan flop has two more pins than DFFHQN, so swapMaster refuses it:
# the instance is made again under its own name and wired to the same nets.
proc scan_swap {} {
  set block [ord::get_db_block]
  lassign [scan_candidates] candidates synchronizers
  set added 0.0
  foreach inst $candidates {
    set name [$inst getName]
    set master [$inst getMaster]
    set scan [scan_master $master]
    set nets {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set nets [[$term getMTerm] getName] $net
      }
    }
    set added [expr { $added + [$scan getWidth] * [$scan getHeight] - [$master getWidth] * [$master getHeight] }]

    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan $name]
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
  }
  set unit [$block getDbUnitsPerMicron]
  set added [expr { $added / $unit / $unit }]
  puts [format "scan swap: %d flip-flops, %d synchronizer stages left out, %.1f um2 added" \
    [llength $candidates] $synchronizers $added]
  return [llength $candidates]
}
