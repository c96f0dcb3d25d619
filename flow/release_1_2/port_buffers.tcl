# port buffers kept from repair
#
# Hold delay kept the receive ports' buffers in place before. At the
# falling-edge capture the receive words are setup paths, and repair then
# took some port buffers out, or the flow's port buffering left a pin
# beside its register without one, so that a port met logic directly. An
# input without a buffer gets one beside its loads, and the buffer beside
# each port is kept from every later repair.
#
# The receive data buffers switch at the word rate. They become BUFx3 at
# the regular threshold, because the falling-edge capture gives their paths
# setup slack to spare, and a BUFx6f at the low threshold drew twice the
# power on an hrx bit.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set added 0
set kept 0
set swapped 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if { $net == "NULL" || [string match *clk* $name] } {
    continue
  }
  set logic {}
  foreach term [$net getITerms] {
    set cell [[[$term getInst] getMaster] getName]
    if { ![string match BUF* $cell] && ![string match HB* $cell] } {
      lappend logic $term
    }
  }
  if { [$bterm getIoType] == "INPUT" && [llength $logic] > 0 } {
    set buffer [odb::dbInst_create $block $master port_input_buffer_$added]
    set inner [odb::dbNet_create $block port_input_net_$added]
    foreach term $logic {
      $term disconnect
      $term connect $inner
    }
    foreach term [$buffer getITerms] {
      if { [$term isOutputSignal] } {
        $term connect $inner
      } elseif { [$term isInputSignal] } {
        $term connect $net
      }
    }
    lassign [[[lindex $logic 0] getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set cell [[$inst getMaster] getName]
    if { [string match BUF* $cell] || [string match HB* $cell] } {
      if { [string match *rx_data* $name] && $cell != "BUFx3_ASAP7_75t_R" } {
        $inst swapMaster [[ord::get_db] findMaster BUFx3_ASAP7_75t_R]
        incr swapped
      }
      $inst setDoNotTouch 1
      incr kept
    }
  }
}

# scan input buffers beside their pins
#
# Beside the chain's first register, a scan input buffer left the port's
# wire to the chain as load on the top's scan route, which flat timing
# adds up against the bound of an idle scan input. Detailed placement
# puts each buffer on the nearest free site.
set core [$block getCoreArea]
set moved 0
foreach inst [$block getInsts] {
  if { ![string match scan_in_buffer_* [$inst getName]] } {
    continue
  }
  foreach term [$inst getITerms] {
    if { ![$term isInputSignal] } {
      continue
    }
    foreach bterm [[$term getNet] getBTerms] {
      set pin [$bterm getBBox]
      set x [expr { min(max([$pin xCenter], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth]) }]
      set y [expr { min(max([$pin yCenter], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight]) }]
      $inst setLocation $x $y
      incr moved
    }
  }
}

global_connect
puts "port buffers: $added added, $kept kept from repair, $swapped receive buffers to BUFx3 at the regular threshold, $moved scan input buffers beside their pins"
