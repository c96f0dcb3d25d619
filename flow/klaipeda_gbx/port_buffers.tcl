# One buffer for each host and line port, beside its pin in the strip at
# the die edge. Placed freely, the line buffers gathered at the ports'
# east pins, where their vias left over 300 routing markers. Both nets of
# a buffer are kept from the resizer, whose own port buffers could only
# sit in the column, away from the host pins.
source [file join [file dirname [info script]] .. pin_edges.tcl]

set block [ord::get_db_block]
set input_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set output_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set west_x [expr { [[$block getCoreArea] xMin] + [dbu 0.5] }]
set east_x [expr { [[$block getCoreArea] xMax] - [dbu 1.0] }]

set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![regexp {^(hrx|htx|lrx|ltx)_data} $name -> kind] } {
    continue
  }
  set net [$bterm getNet]
  set inner_terms {}
  foreach term [$net getITerms] {
    if { [[[$term getInst] getMaster] getName] == "gbx_port" } {
      lappend inner_terms $term
    }
  }
  if { [llength $inner_terms] != 1 || [llength [$net getITerms]] != 1 } {
    utl::error FLW 930 "port buffers: $name does not run straight to one port partition pin"
  }
  set inner_term [lindex $inner_terms 0]
  set input [expr { [$bterm getIoType] == "INPUT" }]

  set buffer [odb::dbInst_create $block [expr { $input ? $input_master : $output_master }] port_buffer_$count]
  set inner [odb::dbNet_create $block port_buffer_net_$count]
  incr count
  $inner_term disconnect
  $inner_term connect $inner
  foreach term [$buffer getITerms] {
    if { [$term isOutputSignal] } {
      $term connect [expr { $input ? $inner : $net }]
    } elseif { [$term isInputSignal] } {
      $term connect [expr { $input ? $net : $inner }]
    }
  }

  set pin_box [$bterm getBBox]
  set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set x [expr { $kind == "hrx" || $kind == "htx" ? $west_x : $east_x }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  odb::dbIntProperty_create $buffer planned_x $x
  odb::dbIntProperty_create $buffer planned_y $y
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  $inner setDoNotTouch 1
}
puts "port buffers: $count"
