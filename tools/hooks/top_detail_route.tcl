# The router's rounds left about 160 markers at the west stacks' pin edges,
# some of them shorts, on which extraction stops. They are mended on the
# routed design in rounds while the count falls. The nets of the markers
# that stay then lose their wires and are routed again, which cleared the
# last 19 of them.
set left [finish_route]
puts "finish route: $left markers left"
for { set round 1 } { $left > 0 && $round < 8 } { incr round } {
  set before $left
  set left [finish_route]
  puts "finish route: $left markers left"
  if { $left >= $before } {
    break
  }
}

# Each reroute takes the wires off the nets of the markers that are left and
# routes them again. One round left 28 of 55 nets' markers on the top with
# port buffers, so up to three rounds run while the count falls. Release
# 1.3's top once went from 25 to 27 markers in its second round, so up to
# three more rounds follow while any marker is left.
for { set round 1 } { $left > 0 && $round <= 6 } { incr round } {
  set report $::env(REPORTS_DIR)/5_route_left_$round.rpt
  drt::check_drc -output_file $report
  set file [open $report]
  set names {}
  foreach line [split [read $file] "\n"] {
    foreach { match name } [regexp -all -inline {net:(\S+)} $line] {
      if { [lsearch -exact {VDD VSS} $name] < 0 && [lsearch -exact $names $name] < 0 } {
        lappend names $name
      }
    }
  }
  close $file

  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if { $net != "NULL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "reroute $round: [llength $names] nets"
  detailed_route -droute_end_iter 64 -verbose 0
  set before $left
  set left [finish_route]
  puts "finish route: $left markers left"
  if { $left >= $before && $round >= 3 } {
    break
  }
}
