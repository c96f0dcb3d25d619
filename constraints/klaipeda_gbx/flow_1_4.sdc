source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]

# serdes clocks
foreach lane {0 1 2 3 4 5 6 7} {
    create_clock -name hrx_clk_$lane -period 1129.4 [get_ports hrx_clk_$lane]
}
foreach port {0 1 2 3} {
    create_clock -name htx_clk_$port -period 1129.4 [get_ports htx_clk_$port]
    create_clock -name lrx_clk_$port -period 1129.4 [get_ports lrx_clk_$port]
    create_clock -name ltx_clk_$port -period 1129.4 [get_ports ltx_clk_$port]
}

# tester clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# The layout times function and shift together, with test_mode and scan_en free, so that shift
# paths get hold repair. A clock mux passes scan_clk or a functional clock, never both.
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] \
    -group [get_clocks {core_clk hrx_clk_* htx_clk_* lrx_clk_* ltx_clk_*}]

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
# the deskew macros have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# host lanes, against the clock pin
foreach lane {0 1 2 3 4 5 6 7} {
    set_input_delay -clock hrx_clk_$lane -max 450 [get_ports hrx_data_$lane\[*\]]
    set_input_delay -clock hrx_clk_$lane -min 0 [get_ports hrx_data_$lane\[*\]]
    set_output_delay -clock htx_clk_[expr {$lane / 2}] -max 450 [get_ports htx_data_$lane\[*\]]
    set_output_delay -clock htx_clk_[expr {$lane / 2}] -min 0 [get_ports htx_data_$lane\[*\]]
}

# line lanes, against the clock pin
foreach port {0 1 2 3} {
    set_input_delay -clock lrx_clk_$port -max 450 [get_ports lrx_data_$port\[*\]]
    set_input_delay -clock lrx_clk_$port -min 0 [get_ports lrx_data_$port\[*\]]
    set_output_delay -clock ltx_clk_$port -max 450 [get_ports ltx_data_$port\[*\]]
    set_output_delay -clock ltx_clk_$port -min 0 [get_ports ltx_data_$port\[*\]]
}

# configuration streams
set config_inputs [get_ports {cfg_in_valid cfg_in_data[*] cfg_in_last cfg_out_ready}]
set config_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*] cfg_out_last}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 500 $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set_output_delay {*}$outside -max 500 $config_outputs
set_output_delay {*}$outside -min 0 $config_outputs

# resets
# Every reset is asserted asynchronously and released through a synchronizer, so its port is bounded
# instead of timed to a clock. A path into a port partition counts the partition's own 750 ps in its timing
# view, which leaves 250 ps for the route from the reset pin to the partition pin.
set resets [get_ports {core_rst_n hrx_rst_n_* htx_rst_n_* lrx_rst_n_* ltx_rst_n_*}]
set_max_delay -ignore_clock_latency 1000 -from $resets
# reset release is synchronized, so removal at the first stage is not checked
set_false_path -hold -from $resets

# scan chains and test controls, from the tester
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 4000 $scan_inputs
set_input_delay {*}$scan_outside -min 0 $scan_inputs
set_output_delay {*}$scan_outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]
# Function mode bounds the idle chains' outputs at 1 ns from their last register, which is tighter than
# shift. The bound here adds the 4 ns output delay of shift, so that repair sees the same 1 ns on chip.
set_max_delay -ignore_clock_latency 5000 -to [get_ports {scan_out[*]}]
# The chains' inputs are bounded at 1 ns to their first register in function mode. The port's timing view
# hides its own scan input buffering, which its layout keeps to 230 ps, so the route to each port's scan
# pins is bounded at 720 ps of the 1 ns. The scan inputs' delay above counts from scan_clk's mean arrival,
# and a chain that starts on a SerDes-clocked register is timed against that clock, which scan_clk
# excludes. So a virtual clock with no latency, outside both clock groups, launches the scan inputs for
# function mode, and the bounds are set from it: they then reach every chain's first register whatever
# its clock, and lose no latency.
create_clock -name scan_idle -period 10000
set_clock_uncertainty -setup 30 [get_clocks scan_idle]
set_clock_uncertainty -hold 10 [get_clocks scan_idle]
set_input_delay -clock scan_idle -max 4000 -add_delay [get_ports {scan_in[*]}]
set_input_delay -clock scan_idle -min 0 -add_delay [get_ports {scan_in[*]}]
set_false_path -hold -from [get_clocks scan_idle]
set_max_delay -ignore_clock_latency 4780 -from [get_clocks scan_idle]
set_max_delay -ignore_clock_latency 4720 -from [get_clocks scan_idle] -to [get_pins {u_port_*/scan_in[*]}]

# configuration inputs in shift mode, driven by the tester on scan_clk, for hold repair
set_input_delay {*}$scan_outside -max 4000 -add_delay $config_inputs
set_input_delay {*}$scan_outside -min 0 -add_delay $config_inputs
