source [file join [file dirname [info script]] .. scan_enable_release.tcl]

# The placer pulls a tree's repeaters together toward their loads, which
# left 370 um of test_mode wire on one net, and draws the port buffers out
# of their strips. Both go back to their planned places, and the detailed
# placer legalizes them there.
set returned 0
foreach inst [[ord::get_db_block] getInsts] {
  set x [odb::dbIntProperty_find $inst planned_x]
  set y [odb::dbIntProperty_find $inst planned_y]
  if { $x != "NULL" && $y != "NULL" } {
    $inst setLocation [$x getValue] [$y getValue]
    incr returned
  }
}
puts "planned places: $returned buffers returned"
