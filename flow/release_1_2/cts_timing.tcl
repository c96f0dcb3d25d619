# leaves at the regular threshold
#
# The leaf buffers draw most of the tree's power. At the regular threshold
# they add about 10 ps to an insertion that keeps over 50 ps to its limit,
# and the repair below takes the skew that they add.
set block [ord::get_db_block]
set leaves 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if { [string match clkbuf_leaf_* [$inst getName]] && [regsub {_L$} $cell {_R} regular] } {
    $inst swapMaster [[ord::get_db] findMaster $regular]
    incr leaves
  }
}

# receive capture registers at x1
#
# Before the tree, with ideal clocks, a receive word misses its budget
# against the clock pin, so placement upsized the hrx entries and the lrx
# pin register. Behind the built tree they keep over 100 ps of setup, so
# each goes back to x1, and so does the port buffer in front of it, from
# BUFx3 to BUFx2. The other registers keep their sizes: set back to
# x1 as well, the repair bought their slack back with about 300 buffers
# that drew more than the registers had saved.
set capture 0
set buffers 0
foreach bterm [$block getBTerms] {
  if { ![string match *rx_data* [$bterm getName]] || [$bterm getNet] == "NULL" } {
    continue
  }
  foreach buffer_term [[$bterm getNet] getITerms] {
    set buffer [$buffer_term getInst]
    if { [[$buffer getMaster] getName] == "BUFx3_ASAP7_75t_R" } {
      $buffer setDoNotTouch 0
      $buffer swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
      $buffer setDoNotTouch 1
      incr buffers
    }
    foreach term [$buffer getITerms] {
      if { ![$term isOutputSignal] || [$term getNet] == "NULL" } {
        continue
      }
      foreach load [[$term getNet] getITerms] {
        set inst [$load getInst]
        if { [regexp {^SDFHx[23]_ASAP7_75t_R$} [[$inst getMaster] getName]] } {
          $inst swapMaster [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
          incr capture
        }
      }
    }
  }
}
puts "clock leaves: $leaves to the regular threshold, $capture receive capture registers to x1, $buffers receive port buffers to BUFx2"

source [file join [file dirname [info script]] .. cts_timing.tcl]

# power recovery
#
# Once setup and hold are repaired, the slack that paths keep beyond the
# margins goes to power: cells on such paths take smaller sizes and the
# regular threshold. Without this step the tight half-cycle path of the
# lrx entry enable held back the recovery of the whole port, and the
# workload power rose by about 0.2 mW when the duty-cycle term was added.
repair_timing -recover_power 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
