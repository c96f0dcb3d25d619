# release 1.0's port settings, with the netlist and layout constraints of release 1.2
RELEASE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export SYNTH_NETLIST_FILES = $(abspath $(RELEASE_DIR)/../..)/build/gbx_port_1_2/synth.v
export SDC_FILE = $(abspath $(RELEASE_DIR)/../..)/constraints/gbx_port/flow_1_2.sdc
include $(RELEASE_DIR)/../gbx_port/config.mk
export FLOW_VARIANT = release_1_2

# release 1.0's outline, and chains that shift the falling-edge registers first
export PRE_FLOORPLAN_TCL = $(RELEASE_DIR)/port_floorplan.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RELEASE_DIR)/scan_stitch.tcl

# the port buffers stay through the repairs after placement
export POST_RESIZE_TCL = $(RELEASE_DIR)/port_buffers.tcl

# each clock inverter drives a tree of its own, and spare slack goes to power
export PRE_CTS_TCL = $(RELEASE_DIR)/clock_inverters.tcl
export POST_CTS_TCL = $(RELEASE_DIR)/cts_timing.tcl
