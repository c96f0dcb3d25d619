# The four port trunks keep to M6 and M7, whose resistance is lowest and
# which the column's own nets leave mostly free, and each stage of them is
# routed to the length of the longest of the four.
set block [ord::get_db_block]
foreach stage { gate trunk channel } {
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![string match *_trunk $name] } {
      continue
    }
    set channel [$block findInst [string map {_trunk _channel} $name]]
    switch $stage {
      gate { set net [[$inst findITerm A] getNet] }
      trunk { set net [[$inst findITerm Y] getNet] }
      channel { set net [[$channel findITerm Y] getNet] }
    }
    lappend nets [$net getName]
  }
  if { [llength $nets] != 4 } {
    utl::error FLW 950 "trunk routes: [llength $nets] nets at the $stage stage"
  }
  if { $stage == "trunk" } {
    set_net_routing -layers M6-M7 -match_length 1 [get_nets $nets]
  } else {
    set_net_routing -match_length 1 [get_nets $nets]
  }
  puts "trunk routes: $stage nets [join $nets]"
}
