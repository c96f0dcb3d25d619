# klaipeda_gbx of the tall-port attempt: make -f flow/floorplan_attempts/attempts.mk floorplan-attempts
ATTEMPT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ATTEMPT_NETLISTS ?= $(abspath $(ATTEMPT_DIR)/../../..)/build/fp_attempts/netlists
export SYNTH_NETLIST_FILES = $(ATTEMPT_NETLISTS)/klaipeda_gbx.v

include $(ATTEMPT_DIR)/../../klaipeda_gbx/config.mk

# the port of this attempt, abstracted after its placement
PORT_DIR = $(abspath $(ATTEMPT_DIR)/../../..)/build/fp_attempts/tall_ports/port/results/asap7/gbx_port/base

# floorplan
export PRE_FLOORPLAN_TCL = $(ATTEMPT_DIR)/../top_floorplan.tcl
export POST_FLOORPLAN_TCL = $(ATTEMPT_DIR)/../top_macros.tcl
export MACRO_ARRANGEMENT = band_stacks
export TOP_FROZEN_AREA = 70096.9
