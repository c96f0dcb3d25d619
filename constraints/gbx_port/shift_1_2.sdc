source /opt/signoff/sdc.tcl

# tester clock, which the top's clock mux also sends into core_clk
create_clock -name scan_clk -period 10000 [get_ports {scan_clk core_clk}]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# shift mode: every clock mux on scan_clk
set_case_analysis 1 [get_ports test_mode]
# shift mode: every scan flop on its scan input
set_case_analysis 1 [get_ports scan_en]

# The scan flip-flop takes its scan input while scan_en is high (its next state is SI whatever D
# holds), so no path ends on its data input in shift.
set scan_data_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDF*"] -filter "name == D"]
if { [llength $scan_data_pins] > 0 } {
    set_false_path -to $scan_data_pins
}

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# scan chains and the other ports, driven and sampled by the tester
set tester_inputs [get_ports {scan_in[*] hrx_data_0[*] hrx_data_1[*] lrx_data[*]
                              dsk_rd_valid dsk_rd_flush dsk_rd_data_0[*] dsk_rd_data_1[*]
                              reg_req reg_write reg_addr[*] reg_wdata[*]}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# resets
set resets [get_ports {core_rst_n hrx_rst_n_0 hrx_rst_n_1 htx_rst_n lrx_rst_n ltx_rst_n}]
# The reset synchronizers are bypassed in test mode, so each reset port reaches the register logic
# directly. It is asynchronous to scan_clk and is bounded instead of timed, with 750 ps in the partition
# and 250 ps on the top's route as in function.
set_max_delay -ignore_clock_latency 750 -from $resets
# reset release is not timed to scan_clk, so no hold relation exists
set_false_path -hold -from $resets
