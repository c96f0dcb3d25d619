LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)
PORT_DIR = $(PROJECT_DIR)/build/gbx_port/results/asap7/gbx_port/base
RAM_DIR = $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME = klaipeda_gbx
export DESIGN_NICKNAME = klaipeda_gbx
export PLATFORM = asap7

# netlist, constraints and views, the port's from its own layout
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/klaipeda_gbx/synth.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/klaipeda_gbx/flow.sdc
export ASAP7_USE_VT = RVT LVT
export ADDITIONAL_LEFS = $(RAM_DIR)/lef/fakeregfile_128x64.lef $(PORT_DIR)/gbx_port.lef
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RAM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PORT_DIR)/gbx_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RAM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PORT_DIR)/gbx_port_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(RAM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PORT_DIR)/gbx_port_typical.lib
export ADDITIONAL_GDS = $(PORT_DIR)/6_final.gds
# the kit ships the register file without a layout
export GDS_ALLOW_EMPTY = fakeregfile.*

# floorplan
export FLOORPLAN_UTILIZATION = 52
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/macros.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export PRE_PDN_TCL = $(LEVEL_DIR)/pdn_keepout.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/pdn_keepout_release.tcl
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PORT_CHANNEL = 2.16
export PORT_BUFFER_STRIP = 3.24
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement and scan
export PLACE_DENSITY = 0.60
export SCAN_CLOCK = scan_clk
export SCAN_CHAINS = 8
export SCAN_FIRST_BIT = 64
export SCAN_CHAIN_LENGTH = 1000
export SCAN_BUFFER = BUFx4_ASAP7_75t_R
export SCAN_ENABLE_FANOUT = 32
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/global_place_after.tcl

# reset and test control trees
export TREE_PORTS = core_rst_n scan_en test_mode
export TREE_BUFFER = BUFx6f_ASAP7_75t_R
export TREE_SPAN = 40
export TREE_REACH = 100
export TREE_FANOUT = 16

# clock tree
#
# The mux, the gates, their enable registers and the port trunks are placed
# by the global placement hook. The tree builder then balances the rest
# against the ports' timing views, and the hook after it moves the top's
# trees onto the ports' window before timing is repaired.
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/wire_rc.tcl
CLOCK_BUFFERS = BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets $(CTS_SKEW_ARGS) $(CTS_LATENCY_ARGS) \
	-buf_list "$(addsuffix _ASAP7_75t_L,$(CLOCK_BUFFERS))"
export PRE_CTS_TCL = $(LEVEL_DIR)/macro_skew.tcl
export MACRO_CLOCK_LEAD = -40
export PORT_INPUT_LEAD = -40
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(LEVEL_DIR)/clock_balance.tcl
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# routing
#
# Repair after global routing buffered 4,954 nets into and over the ports
# for edge rates that no limit asks for, and its 5,764 buffers crowded the
# column past what the router could clear. The flow's repair there is off,
# and the hook repairs timing alone.
export FASTROUTE_TCL = $(LEVEL_DIR)/fastroute.tcl
export MIN_CLK_ROUTING_LAYER = M4
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/trunk_routes.tcl
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(LEVEL_DIR)/trunk_routes.tcl
# the router's own finishing rounds are a hook in the tool folder
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/hooks/top_detail_route.tcl
