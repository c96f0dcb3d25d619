# Release 1.4's sign-off of the port, with the power counted over the workload's window of sustained
# traffic (make power-compare).
include = "signoff/gbx_port_1_4.toml"

[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
