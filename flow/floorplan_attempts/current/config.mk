# klaipeda_gbx with the level's own floorplan, as the reference of the attempts:
# make -f flow/floorplan_attempts/attempts.mk floorplan-attempts
ATTEMPT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ATTEMPT_NETLISTS ?= $(abspath $(ATTEMPT_DIR)/../../..)/build/fp_attempts/netlists
export SYNTH_NETLIST_FILES = $(ATTEMPT_NETLISTS)/klaipeda_gbx.v

include $(ATTEMPT_DIR)/../../klaipeda_gbx/config.mk
