# port buffers kept from repair
#
# Repair of the new top took the buffer out of cfg_in_valid's path, so
# that the pin met logic directly. An input without a buffer gets one
# beside its loads, and an input whose only load is a buffer keeps it.
# Only that first buffer is kept from repair: kept along whole port nets,
# the rebuffered scan outputs could not be repaired and missed by 136 ps.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set added 0
set kept 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if { $net == "NULL" || [$bterm getIoType] != "INPUT" || [string match *clk* $name] } {
    continue
  }
  set terms [$net getITerms]
  if { [llength $terms] == 1 } {
    set inst [[lindex $terms 0] getInst]
    set cell [[$inst getMaster] getName]
    if { [string match BUF* $cell] || [string match HB* $cell] } {
      $inst setDoNotTouch 1
      incr kept
      continue
    }
  }
  set logic {}
  foreach term $terms {
    set cell [[[$term getInst] getMaster] getName]
    if { ![string match BUF* $cell] && ![string match HB* $cell] } {
      lappend logic $term
    }
  }
  if { [llength $logic] == 0 } {
    continue
  }
  set buffer [odb::dbInst_create $block $master top_input_buffer_$added]
  set inner [odb::dbNet_create $block top_input_net_$added]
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
  $buffer setDoNotTouch 1
  incr added
}
global_connect
puts "port buffers: $added added, $kept kept from repair"
