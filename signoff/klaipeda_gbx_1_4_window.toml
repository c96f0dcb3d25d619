# Release 1.4's sign-off configuration of the top (signoff/klaipeda_gbx_1_4.toml, copied here, since an
# included file's design and macros can't be replaced), with the power counted over the workload's window of
# sustained traffic (make power-compare-top). The ports' reports are their window runs; in this run the
# sign-off command counts the ports at what their Liberty states, so the figure is the top's own.
include = "signoff/klaipeda_gbx.limits.toml"
design = "designs/klaipeda_gbx_1_4.json"
# every tool time-out doubled for the top, which holds four ports
patience = 2

# the partition's views; an early run on the synthesized netlist sets this empty
[vars]
port_views = "build/gbx_port/results/asap7/gbx_port/release_1_4"

[files]
synth = "build/klaipeda_gbx_1_4/synth.v"
def = "build/klaipeda_gbx/results/asap7/klaipeda_gbx/release_1_4/6_final.def"
gds = "build/klaipeda_gbx/results/asap7/klaipeda_gbx/release_1_4/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/klaipeda_gbx/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/klaipeda_gbx/shift_1_2.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/release_1_4/src/rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "gbx_port"
lef = "$port_views/gbx_port.lef"
gds = "$port_views/6_final.gds"
lib = { slow = "$port_views/gbx_port_slow.lib", typical = "$port_views/gbx_port_typical.lib", fast = "$port_views/gbx_port_fast.lib" }
report = "build/signoff/gbx_port_1_4_window/report.json"

# in shift mode the tester drives and samples every other port on scan_clk
[[timing.port]]
name = ["hrx_data*", "lrx_data*", "htx_data*", "ltx_data*", "cfg_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout scripts swap the flip-flops for scan flip-flops and stitch the chains to these ports"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_*reset_sync.stage_1", "u_*reset_sync.stage_2"]
modes = ["func"]
reason = "asynchronous reset port, asserted at once and released through gbx_reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "hrx_rst_n_*", "htx_rst_n_*", "lrx_rst_n_*", "ltx_rst_n_*"]
modes = ["func"]
reason = "Every port partition releases its resets through its own gbx_reset_sync, which its own sign-off checks. At the top, core_rst_n also clears the top's synchronizers at once, whose outputs reach the synchronous resets in the same cycle, and the reset is held for at least two edges."

# scan inputs in function mode
[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "the chains are idle in function, and scan_en holds every scan flip-flop on its data input"


# release 1.4's target, with four ports and the macros, against release 1.1's sign-off figure
[[goal]]
figure = "power_mw"
max = 226.3

[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
