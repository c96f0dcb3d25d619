lassign $argv top out_dir sdc
set blackboxes {}
set macros {}
set sources {}
foreach word [lrange $argv 3 end] {
    if {[string match blackbox=* $word]} {
        lappend blackboxes [string range $word 9 end]
    } elseif {[string match macro=* $word]} {
        lappend macros [string range $word 6 end]
    } else {
        lappend sources $word
    }
}

set platform [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out_dir

# slow corner, low and regular threshold
# the first library sets the units (ps, fF), so the macro's view (ns, pF) comes last
foreach vt {L R} {
    foreach group {INVBUF_${vt}VT_SS_nldm_220122.lib.gz AO_${vt}VT_SS_nldm_211120.lib.gz
                   OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
                   SEQ_${vt}VT_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[subst $group]
    }
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# cells that the platform bars, and DFFHQx4, which has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *DFFHQx4*}

set_thread_count 4

# registers keep their names and polarity for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set read_options [list -top $top -ignore_assertions]
foreach module $blackboxes {
    lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$sources

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

write_netlist $out_dir/synth.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
report_self_check > $out_dir/self_check.txt
