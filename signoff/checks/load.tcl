catch {suppress_message STA 1212}

# libraries of the corner, every threshold flavour
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(CHECK_CORNER)
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

# a placed or clock-tree stage as DEF with estimated wires, else netlists and each level's parasitics
if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  source $::env(PROJECT_DIR)/flow/wire_rc.tcl
  estimate_parasitics -placement
} else {
  foreach netlist $::env(CHECK_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(CHECK_TOP)
  foreach {instance spef} $::env(CHECK_SPEFS) {
    if {$instance eq "."} {
      read_spef $spef
    } else {
      read_spef -path $instance $spef
    }
  }
}

# constraints, read after the parasitics so that the port budgets see the built tree
set ::clock_tree_built $::env(CHECK_TREE_BUILT)
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
