# Early clocks for two kinds of sinks, built by the tree builder, which
# takes the latencies as skew and then drops them from the constraints.
#
# The deskew macros need 50 ps of hold on every input at every corner,
# which took about 900 hold buffers at their pin edges, where the column
# is most crowded. The registers that take the ports' deskew words
# straight from the port pins took another 2,400 on the global routes,
# because the ports launch them at the same time through a short path.
# Both are clocked ahead instead. A macro lead of 100 ps put the macros'
# clock pins 124 ps before the ports' latest registers, over the 100 ps of
# block-wide skew, so the macros now lead by as much as the input
# registers, and hold repair pads the rest (about 1,600 more buffers).
set block [ord::get_db_block]
set macro_clocks {}
set input_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [$master getName] != "gbx_port" } {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if { [get_property $pin direction] == "input" && [sta::is_clock $pin] } {
        lappend macro_clocks $pin
      }
    }
  } elseif { [$master isSequential] } {
    set data [$inst findITerm D]
    if { $data == "NULL" || [$data getNet] == "NULL" } {
      continue
    }
    set driver [[$data getNet] getFirstOutput]
    if { $driver != "NULL" && [[[$driver getInst] getMaster] getName] == "gbx_port" } {
      lappend input_clocks [get_pins [$inst getName]/CLK]
    }
  }
}
set_clock_latency $::env(MACRO_CLOCK_LEAD) $macro_clocks
set_clock_latency $::env(PORT_INPUT_LEAD) $input_clocks
puts "early clocks: [llength $macro_clocks] macro clock pins at $::env(MACRO_CLOCK_LEAD) ps,\
  [llength $input_clocks] port input registers at $::env(PORT_INPUT_LEAD) ps"
