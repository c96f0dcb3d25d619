kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 3.0

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["hrx_clk*", "htx_clk*", "lrx_clk*", "ltx_clk*"]
modes = ["func"]
period_ns = 1.1294
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["scan_clk"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["hrx_data*", "lrx_data*"]
modes = ["func"]
input_ns = [0.0, 0.45]
against = "pin"

[[timing.port]]
name = ["htx_data*", "ltx_data*"]
modes = ["func"]
output_ns = [0.0, 0.45]
against = "pin"

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_line_gbps"
min = 849.0

[[goal]]
figure = "die_area_um2"
max = 70097.0
