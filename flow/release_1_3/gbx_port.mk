# release 1.2's port settings, with spare modules placed after global
# placement
RELEASE_13_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(RELEASE_13_DIR)/../release_1_2/gbx_port.mk
export FLOW_VARIANT = release_1_3

# spare modules (specification, Spare cells): a grid of 6 x 6 over the
# core and 6 more beside the units where fixes are most likely
export SPARE_PREFIX = spare_
export SPARE_GRID = 6 6
export SPARE_NEAR = u_regs.* 2 u_line_lock.* 1 u_am_lock_* 1 u_aligner_* 1 u_*fifo*.*_gray* 1
export SPARE_NEAR_RADIUS = 4
export SPARE_LATTICE = 1.08
export SPARE_HALO = 1.08
export POST_GLOBAL_PLACE_TCL = $(RELEASE_13_DIR)/port_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(RELEASE_13_DIR)/../spares_fix.tcl

# The clock tree is release 1.2's: LVT cells, the leaves swapped to the
# regular threshold once it stands. Built with regular-threshold cells as
# the sink cluster drivers, the port's core_clk skew came out 32 ps
# instead of 39 ps, but the tree took 150 to 375 more cells and the
# workload power estimate rose by 0.45 to 1.3 mW, over the 19.34 mW goal.
