source /opt/signoff/sdc.tcl

set serdes_clocks {hrx_clk_0 hrx_clk_1 htx_clk lrx_clk ltx_clk}

# core clock, gated at the top
create_clock -name core_clk -period 1000 [get_ports core_clk]

# serdes clocks
foreach clock $serdes_clocks {
    create_clock -name $clock -period 1129.4 [get_ports $clock]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The receive clocks may keep a duty cycle of 45% to 55%, so a path from one edge of such a clock to the
# other loses up to 5% of the period (56.5 ps) of setup or of hold besides the usual uncertainty.
foreach clock {hrx_clk_0 hrx_clk_1 lrx_clk} {
    set_clock_uncertainty -setup 86.5 -rise_from [get_clocks $clock] -fall_to [get_clocks $clock]
    set_clock_uncertainty -setup 86.5 -fall_from [get_clocks $clock] -rise_to [get_clocks $clock]
    set_clock_uncertainty -hold 66.5 -rise_from [get_clocks $clock] -fall_to [get_clocks $clock]
    set_clock_uncertainty -hold 66.5 -fall_from [get_clocks $clock] -rise_to [get_clocks $clock]
}

# function mode: clock muxes on the functional clocks, scan flops on their data inputs
set_case_analysis 0 [get_ports test_mode]
# function mode: scan enable is held low
set_case_analysis 0 [get_ports scan_en]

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

# deskew and register bus to the top
# Each path from a register on one side of the boundary to a register on the other splits the cycle as
# 370 ps in the partition, 30 ps setup uncertainty and 600 ps at the top (1000 ps). The top's share is the
# larger because it holds the channel wire and the read enables of the deskew macros.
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

# resets
# Every reset is asserted asynchronously and released through a synchronizer, so its port is bounded
# instead of timed to a clock. Of the 1000 ps from a top reset pin to a register of the partition, 750 ps
# are spent in the partition and 250 ps on the top's route to the partition pin.
set resets [get_ports {core_rst_n hrx_rst_n_0 hrx_rst_n_1 htx_rst_n lrx_rst_n ltx_rst_n}]
set_max_delay -ignore_clock_latency 750 -from $resets
# reset release is synchronized, so removal at the first stage is not checked
set_false_path -hold -from $resets

# scan ports
# The chains are idle in function and scan_en holds every scan mux on its data input, so the scan
# ports are bounded like asynchronous ports.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {scan_in[*]}]
set_max_delay -ignore_clock_latency 1000 -to [get_ports {scan_out[*]}]
# idle scan ports have no hold requirement
set_false_path -hold -from [get_ports {scan_in[*]}]
# idle scan ports have no hold requirement
set_false_path -hold -to [get_ports {scan_out[*]}]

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
