# release 1.2's top settings, reading release 1.3's port views, with spare
# modules placed after global placement
RELEASE_13_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(RELEASE_13_DIR)/../release_1_2/klaipeda_gbx.mk
export FLOW_VARIANT = release_1_3
PORT_DIR = $(PROJECT_DIR)/build/gbx_port/results/asap7/gbx_port/release_1_3

# spare modules (specification, Spare cells): a grid of 2 x 8 over the
# logic column and 7 more beside the configuration decoder, each
# deskew's pointers and the gate enables
export SPARE_PREFIX = spare_
export SPARE_GRID = 2 8
export SPARE_NEAR = u_cfg_decoder.* 2 u_deskew_0.*pointer* 1 u_deskew_1.*pointer* 1 \
	u_deskew_2.*pointer* 1 u_deskew_3.*pointer* 1 u_top_regs.gate_enable* 1
export SPARE_NEAR_RADIUS = 4
export SPARE_LATTICE = 1.08
export SPARE_HALO = 2.16
export POST_GLOBAL_PLACE_TCL = $(RELEASE_13_DIR)/top_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(RELEASE_13_DIR)/../spares_fix.tcl

# the macros' early clock without the port input registers' (see the hook)
export PRE_CTS_TCL = $(RELEASE_13_DIR)/macro_skew.tcl

# the top's trees balanced 10 ps later than the ports' centre on the
# global routes, so that they end near it once extracted (see the hook)
export CLOCK_BALANCE_AIM = -10
export POST_GLOBAL_ROUTE_TCL = $(RELEASE_13_DIR)/top_global_route.tcl
