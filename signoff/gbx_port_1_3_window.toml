# Release 1.3's sign-off configuration of the port (signoff/gbx_port_1_3.toml, whose design this file must
# replace, so it is copied here), with the power counted over the workload's window of sustained traffic. The
# bench is release 1.2's with the print of that window (make power-compare).
include = "signoff/gbx_port.limits.toml"
design = "designs/gbx_port_1_3_window.json"

[files]
synth = "build/gbx_port_1_2/synth.v"
def = "build/gbx_port/results/asap7/gbx_port/release_1_3/6_final.def"
gds = "build/gbx_port/results/asap7/gbx_port/release_1_3/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gbx_port/func_1_2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gbx_port/shift_1_2.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout scripts swap the flip-flops for scan flip-flops and stitch the chains to these ports"

# port budgets, against the clock pin for the serdes words as at the top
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

# 370 ps of the cycle in the partition, 30 ps uncertainty and 600 ps at the top
[[timing.port]]
name = ["dsk_*", "reg_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# in shift mode the tester drives and samples every other port on scan_clk
[[timing.port]]
name = ["hrx_data*", "lrx_data*", "htx_data*", "ltx_data*", "dsk_*", "reg_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# crossings in shift mode, where test_mode bypasses the reset synchronizers
[[crossing]]
scheme = "other"
from = ["core_rst_n", "hrx_rst_n_*", "htx_rst_n", "lrx_rst_n", "ltx_rst_n"]
modes = ["shift"]
reason = "test_mode takes each reset port past its synchronizer to the logic, whose data inputs shifting flip-flops ignore"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hrx_rst_n_*", "htx_rst_n", "lrx_rst_n", "ltx_rst_n"]
to = ["*.stage_1", "*.stage_2"]
modes = ["func"]
reason = "asynchronous reset ports, asserted at once and released through gbx_reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lrx_rst_n"]
modes = ["func"]
reason = "assertion only. A reset port clears its synchronizer at once, whose output reaches the synchronous resets of its domain in the same cycle. The reset is held for at least two edges, so a register that misses the first edge is loaded on the next."

[[crossing]]
scheme = "reset"
from = ["u_*reset_sync*.stage_2", "u_htx_fifo.write_active", "u_ltx_fifo.flush_hold"]
modes = ["func"]
reason = "a fifo's reset or flush carried to its other side and released through gbx_reset_sync there"

# fifo pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_*fifo*.write_gray", "u_*fifo*.read_gray"]
reason = "Gray-coded fifo pointer, one bit changes per word"

# one-bit events
[[crossing]]
scheme = "synchroniser"
from = ["u_*fifo*.overflow_toggle", "u_*fifo*.underflow_toggle"]
reason = "toggle that changes once per event and is held until seen"

# fifo words
[[crossing]]
scheme = "qualified"
from = ["u_*fifo*.g_entry*"]
reason = "a fifo word is written before the Gray pointer that covers it, and is read only after that pointer is synchronized"

# register bus
[[allow]]
what = "unread_input"
names = ["reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register bus is 32 bits wide and the port's widest register, AM_PERIOD, holds 20"

# Synthesis simplifies the logic behind registers whose values from reset are limited (the aligner's found
# column never exceeds the candidate count, and the line lock's state and counters keep to their encodings).
# Compared register by register from arbitrary matching states, their next states differ, while the
# equivalence run proves the netlist equal to the RTL from reset.
[[retimed]]
registers = ["u_aligner_0.*", "u_aligner_1.*", "u_line_lock.*"]
reason = "synthesis uses the values these registers can reach from reset, which a comparison from matching start states can't follow; equivalence from reset holds"

# release 1.3's targets, spare cells included, against release 1.1's sign-off figures
[[goal]]
figure = "cell_area_um2"
max = 7924.2

[[goal]]
figure = "power_mw"
max = 19.34

[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
