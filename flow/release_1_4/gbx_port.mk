# release 1.3's port settings, reading release 1.4's netlist and layout constraints
RELEASE_14_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(RELEASE_14_DIR)/../release_1_3/gbx_port.mk
export SYNTH_NETLIST_FILES = $(abspath $(RELEASE_14_DIR)/../..)/build/gbx_port_1_4/synth.v
export FLOW_VARIANT = release_1_4
export SDC_FILE = $(abspath $(RELEASE_14_DIR)/../..)/constraints/gbx_port/flow_1_4.sdc
