# release 1.3's top settings, reading release 1.4's netlist, layout
# constraints and port views
RELEASE_14_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(RELEASE_14_DIR)/../release_1_3/klaipeda_gbx.mk
export SYNTH_NETLIST_FILES = $(abspath $(RELEASE_14_DIR)/../..)/build/klaipeda_gbx_1_4/synth.v
export SDC_FILE = $(abspath $(RELEASE_14_DIR)/../..)/constraints/klaipeda_gbx/flow_1_4.sdc
export FLOW_VARIANT = release_1_4
PORT_DIR = $(PROJECT_DIR)/build/gbx_port/results/asap7/gbx_port/release_1_4
