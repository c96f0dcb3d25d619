# release 1.0's top settings, reading the netlist, layout constraints and port views of release 1.2
RELEASE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export SYNTH_NETLIST_FILES = $(abspath $(RELEASE_DIR)/../..)/build/klaipeda_gbx_1_2/synth.v
export SDC_FILE = $(abspath $(RELEASE_DIR)/../..)/constraints/klaipeda_gbx/flow_1_2.sdc
include $(RELEASE_DIR)/../klaipeda_gbx/config.mk
export FLOW_VARIANT = release_1_2
PORT_DIR = $(PROJECT_DIR)/build/gbx_port/results/asap7/gbx_port/release_1_2

# the port buffers stay through the repairs after placement
export POST_RESIZE_TCL = $(RELEASE_DIR)/top_buffers.tcl
