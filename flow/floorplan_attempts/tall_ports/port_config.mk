# gbx_port of the tall-port attempt: make -f flow/floorplan_attempts/attempts.mk floorplan-attempts
ATTEMPT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ATTEMPT_NETLISTS ?= $(abspath $(ATTEMPT_DIR)/../../..)/build/fp_attempts/netlists
export SYNTH_NETLIST_FILES = $(ATTEMPT_NETLISTS)/gbx_port.v

include $(ATTEMPT_DIR)/../../gbx_port/config.mk

# floorplan
export PRE_FLOORPLAN_TCL = $(ATTEMPT_DIR)/port_floorplan.tcl
export PORT_FROZEN_AREA = 12992.2
