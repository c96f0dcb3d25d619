source $::env(CHECKS_DIR)/load.tcl

# partition clock pins
foreach pin [get_pins u_port_*/core_clk] {
  puts "figure port [get_full_name $pin] [format %.1f [get_property $pin arrival_max_rise]]"
}

# regional gates
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set name [get_full_name $cell]
  if {[string match "*u_gate_*" $name]} {
    set pin [get_pins $name/CLK]
    puts "figure gate $name [format %.1f [get_property $pin arrival_max_rise]]"
  }
}
