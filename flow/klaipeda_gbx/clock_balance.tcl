source [file join [file dirname [info script]] .. pin_edges.tcl]
source [file join [file dirname [info script]] clock_window.tcl]

# The tree builder balances the top's registers against the ports' clock
# pins with an estimate of its own, which left them about 35 ps ahead of
# the ports' registers at SS. The top's trees are therefore moved onto the
# ports' window before timing is repaired, and again on the global routes.
set_propagated_clock [all_clocks]
balance_clock_window -placement

source [file join [file dirname [info script]] .. cts_timing.tcl]
