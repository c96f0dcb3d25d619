kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

[[goal]]
figure = "die_area_um2"
max = 12992.2
