source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires are estimated as M5 (19 ohm/um) rather than at the platform's
# 51 ohm/um, because the trees are routed on M4 to M6.
set_wire_rc -clock -layer M5
