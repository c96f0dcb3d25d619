# release 1.2's port settings, with spare modules placed after global
# placement and a tree built with its leaves at the regular threshold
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

# The cells that drive the sink clusters are built at the regular
# threshold, so that the tree is balanced with them. In release 1.2 the
# LVT leaves were swapped after the tree stood, which took the port's own
# core_clk skew from 25.1 to 39.0 ps.
export CTS_ARGS += -sink_clustering_buffer "$(addsuffix _ASAP7_75t_R,$(CLOCK_BUFFERS))"

# the tree's skew bound at 25 ps, against release 1.2's 40 ps (the tool
# settings give both)
export CTS_ARGS := $(subst $(CTS_SKEW_ARGS),$(CTS_SKEW_ARGS_1_3),$(CTS_ARGS))
