source /opt/signoff/sdc.tcl

# tester clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# shift mode: every clock mux on scan_clk, regional gates open
set_case_analysis 1 [get_ports test_mode]
# shift mode: every scan flop on its scan input
set_case_analysis 1 [get_ports scan_en]
# The ports' clock muxes pass scan_clk in shift mode, so the SerDes clock inputs reach no register. The
# ports' timing views are of function mode and lack the muxes, so the inputs are held here.
set_case_analysis 0 [get_ports {hrx_clk_* htx_clk_* lrx_clk_* ltx_clk_*}]

# The scan flip-flop takes its scan input while scan_en is high (its next state is SI whatever D
# holds), so no path ends on its data input in shift.
set scan_data_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDF*"] -filter "name == D"]
if { [llength $scan_data_pins] > 0 } {
    set_false_path -to $scan_data_pins
}

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the deskew macros have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# scan chains and the other ports, driven and sampled by the tester
set tester_inputs [get_ports {scan_in[*] hrx_data_*[*] lrx_data_*[*]
                              cfg_in_valid cfg_in_data[*] cfg_in_last cfg_out_ready}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# resets
# The reset synchronizers are bypassed in test mode, so an asserted reset port would clear the chains'
# registers in the middle of a shift. The tester holds every reset deasserted while it shifts.
set_case_analysis 1 [get_ports {core_rst_n hrx_rst_n_* htx_rst_n_* lrx_rst_n_* ltx_rst_n_*}]
