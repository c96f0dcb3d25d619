# Release 1.3's sign-off of the port, with the power counted over the workload's window of sustained
# traffic. The bench is release 1.2's with the print of that window (make power-compare).
include = "signoff/gbx_port_1_3.toml"
design = "designs/gbx_port_1_3_window.json"

[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
