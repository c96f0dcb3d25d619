# the strap keep-out along the ports' east edges is free for signals again
set block [ord::get_db_block]
set edges {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "gbx_port" } {
    lappend edges [[$inst getBBox] xMax]
  }
}
set released 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] == "M6" && [lsearch -exact $edges [$box xMin]] >= 0 } {
    odb::dbObstruction_destroy $obstruction
    incr released
  }
}
puts "strap keep-out: $released obstructions released"
