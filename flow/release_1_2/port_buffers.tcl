# port buffers kept from repair
#
# Hold delay kept the receive ports' buffers in place before. At the
# falling-edge capture the receive words are setup paths, and repair then
# took some port buffers out, or the flow's port buffering left a pin
# beside its register without one, so that a port met logic directly. An
# input without a buffer gets one beside its loads, and the buffer beside
# each port is kept from every later repair.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set added 0
set kept 0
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
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
global_connect
puts "port buffers: $added added, $kept kept from repair"
