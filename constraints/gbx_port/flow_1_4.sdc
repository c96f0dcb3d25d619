source /opt/signoff/sdc.tcl

set serdes_clocks {hrx_clk_0 hrx_clk_1 htx_clk lrx_clk ltx_clk}

# core clock, gated at the top
create_clock -name core_clk -period 1000 [get_ports core_clk]

# serdes clocks
foreach clock $serdes_clocks {
    create_clock -name $clock -period 1129.4 [get_ports $clock]
}

# tester clock, which the top's clock mux also sends into core_clk
create_clock -name scan_clk -period 10000 -add [get_ports {scan_clk core_clk}]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# The receive clocks may keep a duty cycle of 45% to 55%, so a half-cycle path of one loses up to 56.5 ps
# of setup or of hold besides the usual uncertainty, as in release 1.2's sign-off constraints.
foreach clock {hrx_clk_0 hrx_clk_1 lrx_clk} {
    set_clock_uncertainty -setup 86.5 -rise_from [get_clocks $clock] -fall_to [get_clocks $clock]
    set_clock_uncertainty -setup 86.5 -fall_from [get_clocks $clock] -rise_to [get_clocks $clock]
    set_clock_uncertainty -hold 66.5 -rise_from [get_clocks $clock] -fall_to [get_clocks $clock]
    set_clock_uncertainty -hold 66.5 -fall_from [get_clocks $clock] -rise_to [get_clocks $clock]
}

# The layout times function and shift together, with test_mode and scan_en free, so that shift
# paths get hold repair. A clock mux passes scan_clk or a functional clock, never both.
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] \
    -group [get_clocks [concat core_clk $serdes_clocks]]

# Capture mode (test_mode 1, scan_en 0) is timed by no mode of the specification, and its paths end
# on the data inputs of the scan flip-flops under scan_clk. They are kept out of hold repair. The
# sign-off modes, which hold test_mode and scan_en by case analysis, time every path left out here:
# shift reaches these flip-flops on their scan inputs, and synchronizer stages stay plain flip-flops.
set scan_data_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDF*"] -filter "name == D"]
if { [llength $scan_data_pins] > 0 } {
    set_false_path -hold -from [get_clocks scan_clk] -to $scan_data_pins
}

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# host receive words, against the clock pin
set_input_delay -clock hrx_clk_0 -max 450 [get_ports {hrx_data_0[*]}]
set_input_delay -clock hrx_clk_0 -min 0 [get_ports {hrx_data_0[*]}]
set_input_delay -clock hrx_clk_1 -max 450 [get_ports {hrx_data_1[*]}]
set_input_delay -clock hrx_clk_1 -min 0 [get_ports {hrx_data_1[*]}]

# line receive word, against the clock pin
set_input_delay -clock lrx_clk -max 450 [get_ports {lrx_data[*]}]
set_input_delay -clock lrx_clk -min 0 [get_ports {lrx_data[*]}]

# host and line transmit words, due before the edge at the clock pin
set_output_delay -clock htx_clk -max 450 [get_ports {htx_data_0[*] htx_data_1[*]}]
set_output_delay -clock htx_clk -min 0 [get_ports {htx_data_0[*] htx_data_1[*]}]
set_output_delay -clock ltx_clk -max 450 [get_ports {ltx_data[*]}]
set_output_delay -clock ltx_clk -min 0 [get_ports {ltx_data[*]}]

# deskew and register bus to the top, 370 ps of the cycle in the partition as in function mode
set core_inputs [get_ports {dsk_rd_valid dsk_rd_flush dsk_rd_data_0[*] dsk_rd_data_1[*]
                            reg_req reg_write reg_addr[*] reg_wdata[*]}]
set core_outputs [get_ports {dsk_wr_valid_0 dsk_wr_valid_1 dsk_wr_data_0[*] dsk_wr_data_1[*]
                             dsk_wr_locked_0 dsk_wr_locked_1 dsk_rd_ready dsk_rd_error
                             reg_ack reg_rdata[*] reg_ready}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 600 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 600 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# scan chains and test controls, from the tester
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 4000 $scan_inputs
set_input_delay {*}$scan_outside -min 0 $scan_inputs
set_output_delay {*}$scan_outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]
# Function mode bounds each idle scan input at 1 ns to the first register of its chain, of which the top's
# route takes up to 720 ps, and the port keeps its own part to 230 ps, whatever the register's clock. The
# scan inputs' delay above counts from scan_clk's mean arrival at the registers, so a bound from them would
# lose that latency: a virtual clock with no latency launches the scan inputs for function mode, and the
# bound is set from it.
create_clock -name scan_idle -period 10000
set_clock_uncertainty -setup 30 [get_clocks scan_idle]
set_clock_uncertainty -hold 10 [get_clocks scan_idle]
set_input_delay -clock scan_idle -max 4000 -add_delay [get_ports {scan_in[*]}]
set_input_delay -clock scan_idle -min 0 -add_delay [get_ports {scan_in[*]}]
set_false_path -hold -from [get_clocks scan_idle]
set_max_delay -ignore_clock_latency 4230 -from [get_clocks scan_idle]

# resets
# Every reset is asserted asynchronously and released through a synchronizer, so its port is bounded
# instead of timed to a clock. Of the 1000 ps from a top reset pin to a register of the partition, 750 ps
# are spent in the partition and 250 ps on the top's route to the partition pin.
set resets [get_ports {core_rst_n hrx_rst_n_0 hrx_rst_n_1 htx_rst_n lrx_rst_n ltx_rst_n}]
set_max_delay -ignore_clock_latency 750 -from $resets
# reset release is synchronized, so removal at the first stage is not checked
set_false_path -hold -from $resets

# clock domain crossings
foreach clock $serdes_clocks {
    # pointers, words and carried resets into the serdes side pass synchronizers: bound the bit skew
    set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks $clock]
    # pointers, words and carried resets into the core side pass synchronizers: bound the bit skew
    set_max_delay -ignore_clock_latency 1000 -from [get_clocks $clock] -to [get_clocks core_clk]
    # asynchronous clocks have no hold relation
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $clock]
    # asynchronous clocks have no hold relation
    set_false_path -hold -from [get_clocks $clock] -to [get_clocks core_clk]
}
