# An early clock for the deskew macros alone, built by the tree builder,
# which takes the latency as skew and then drops it from the constraints.
#
# The macros need 50 ps of hold on every input at every corner, and lead
# the top's registers by MACRO_CLOCK_LEAD. Release 1.0 also gave the same
# lead to the registers that take the ports' deskew words straight from the
# port pins. Those registers are the deskew's in_data, whose outputs are
# the macros' write data, so with both ends equally early the write data
# had no lead at all: traced on release 1.2's final top at FF, 720 of its
# 818 hold buffers sat on the macros' write data, launched by in_data at a
# clock arrival of 196.0 ps against the macros' 194.2 ps, while the write
# address and enable, launched 18 ps after the macros' clock, took none.
# The port inputs of in_data kept 52.3 ps of hold slack at FF with the
# lead, so the registers now take the tree's own arrival.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [$master getName] != "gbx_port" } {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if { [get_property $pin direction] == "input" && [sta::is_clock $pin] } {
        lappend macro_clocks $pin
      }
    }
  }
}
set_clock_latency $::env(MACRO_CLOCK_LEAD) $macro_clocks
puts "early clocks: [llength $macro_clocks] macro clock pins at $::env(MACRO_CLOCK_LEAD) ps"
