LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)

export DESIGN_NAME = gbx_port
export DESIGN_NICKNAME = gbx_port
export PLATFORM = asap7

# netlist, constraints and libraries
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/gbx_port/synth.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/gbx_port/flow.sdc
export ASAP7_USE_VT = RVT LVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# floorplan
export FLOORPLAN_UTILIZATION = 58
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/pins.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement and scan
export PLACE_DENSITY = 0.66
export SCAN_CLOCK = scan_clk
export SCAN_CHAINS = 16
export SCAN_FIRST_BIT = 0
export SCAN_CHAIN_LENGTH = 1000
export SCAN_BUFFER = BUFx4_ASAP7_75t_R
export SCAN_ENABLE_FANOUT = 32
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_enable_release.tcl

# clock tree
#
# The tree is bounded at 40 ps of skew so that the builder does not spend
# skew on data paths, which leaves room under the 70 ps design budget for
# routing. It is built from LVT buffers, which took the core clock's
# insertion at SS from about 305 to 240 ps and leave the receive inputs
# less hold to pad. Its leaves aim at 50 ps of slew, under the 60 ps limit
# at TT, which took 270 hold buffers off the receive inputs. Timing is
# repaired in the hook after the constraints are read again, because the
# core port budgets count from the built tree.
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/wire_rc.tcl
CLOCK_BUFFERS = BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets $(CTS_SKEW_ARGS) $(CTS_SLEW_ARGS) \
	-buf_list "$(addsuffix _ASAP7_75t_L,$(CLOCK_BUFFERS))"
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_timing.tcl
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# routing
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/global_route.tcl
