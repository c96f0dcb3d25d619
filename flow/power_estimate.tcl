# workload power of a routed port between sign-off runs
#
# Reads a final DEF, extracts it with the kit's rules and the cut
# resistances that sign-off sets, and prices every instance with the
# activity of an earlier sign-off power run (its activity.tcl and
# ports.sdc in ACTIVITY_DIR). Nets that the earlier netlist lacked keep
# the default activity, so a layout whose repair adds many cells reads
# less exactly. The table has the columns of sign-off's instance table.
set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
set libraries $platform/lib/NLDM
foreach lib {
  asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz
  asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
  asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz
  asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
  asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz
  asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz
  asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz
  asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz
  asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
  asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz
} {
  read_liberty $libraries/$lib
}
read_def $::env(DEF)

# parasitics as sign-off extracts them
foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set parasitics /tmp/power_estimate_[pid].spef
write_spef $parasitics
read_spef $parasitics

# activity of the earlier run
set_cmd_units -time ns -capacitance pF -resistance kOhm
namespace eval ::so {}
source $::env(ACTIVITY_DIR)/ports.sdc
source $::env(ACTIVITY_DIR)/activity.tcl

set out [open $::env(OUT) w]
puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  puts $out [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $out
file delete $parasitics
