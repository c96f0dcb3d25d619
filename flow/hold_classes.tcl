# hold buffers by the class of path they sit on
#
# Each buffer that hold repair adds is named hold*. Its chain is followed
# up through buffers to a port or a logic cell, and down to its loads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc

proc hold_buffer { inst } {
  return [string match hold* [$inst getName]]
}

proc chain_source { inst } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set input ""
    foreach term [$inst getITerms] {
      if { [$term isInputSignal] } {
        set input $term
      }
    }
    set net [$input getNet]
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return "port [$bterm getName]"
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return "none"
    }
    set master [[[$driver getInst] getMaster] getName]
    if { ![hold_buffer [$driver getInst]] && ![string match BUF* $master] && ![string match HB* $master] } {
      return "cell $master"
    }
    set inst [$driver getInst]
  }
  return "none"
}

proc chain_loads { inst } {
  set loads {}
  set queue [list $inst]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue current]
    foreach term [$current getITerms] {
      if { ![$term isOutputSignal] } {
        continue
      }
      set net [$term getNet]
      foreach load [$net getITerms] {
        if { ![$load isInputSignal] } {
          continue
        }
        if { [hold_buffer [$load getInst]] } {
          lappend queue [$load getInst]
        } else {
          lappend loads [[$load getMTerm] getName]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend loads port
      }
    }
  }
  return $loads
}

array set classes {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![hold_buffer $inst] } {
    continue
  }
  incr total
  set source [chain_source $inst]
  set loads [chain_loads $inst]
  if { [regexp {^port (hrx_data|lrx_data)} $source] } {
    set class receive
  } elseif { [regexp {^port dsk_rd} $source] } {
    set class deskew_read
  } elseif { [regexp {^port (dsk_wr|reg_|cfg_)} $source] } {
    set class core_inputs
  } elseif { [lsearch -exact $loads SI] >= 0 } {
    set class scan
  } elseif { [lsearch -exact $loads D] >= 0 } {
    set class data
  } else {
    set class other
  }
  incr classes($class)
}
foreach class [lsort [array names classes]] {
  puts [format "hold buffers %-12s %6d" $class $classes($class)]
}
puts [format "hold buffers %-12s %6d" total $total]
