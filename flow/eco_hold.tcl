# Hold on the routed design
#
# Hold is repaired on estimated wires before routing, and a few ends come
# out of routing under the margin (one scan hop of the port at -0.4 ps at
# FF). They are padded here on extracted wires. The cells that stand keep
# their places and wires, and only the nets of new or resized cells are
# routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# extracted wires, read once for each corner
proc read_extracted { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
read_extracted $::env(RESULTS_DIR)/5_2_route_eco.spef
report_worst_slack -min -digits 1
report_tns -min -digits 1

set block [ord::get_db_block]
array set masters {}
foreach inst [$block getInsts] {
  set masters([$inst getName]) [[$inst getMaster] getName]
}

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(ECO_REPAIR_ARGS)

# new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists masters($name)] || $masters($name) != [[$inst getMaster] getName] } {
    lappend changed $inst
  } elseif { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: [llength $changed] new or resized cells"

if { [llength $changed] > 0 } {
  global_route -start_incremental
  detailed_placement
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "LOCKED" && [info exists masters([$inst getName])] } {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $changed {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -droute_end_iter 64 -verbose 0
  if { [info exists ::env(POST_DETAIL_ROUTE_TCL)] } {
    source $::env(POST_DETAIL_ROUTE_TCL)
  }
  read_extracted $::env(RESULTS_DIR)/5_2_route_eco.spef
}
report_worst_slack -min -digits 1
report_tns -min -digits 1
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
