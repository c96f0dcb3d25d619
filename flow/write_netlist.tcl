source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(NETLIST_STAGE).odb $::env(NETLIST_STAGE).sdc

# taps and fillers have no logic
write_verilog -remove_cells [find_physical_only_masters] $::env(NETLIST_FILE)
puts "netlist: $::env(NETLIST_STAGE) written to $::env(NETLIST_FILE)"
