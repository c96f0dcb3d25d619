FLOW_HOME ?= /opt/orfs/flow
LAYOUT_THREADS ?= 4
LAYOUT_LEVELS = gbx_port klaipeda_gbx
PICTURE_EXE ?= openroad

# The platform sets DONT_USE_CELLS itself, so the list is given on the
# command line. DFFHQx4 has no scan twin.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The top is placed against the port's abstract from this stage.
PORT_ABSTRACT_SOURCE ?= 3_place

PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
layout_work = $(CURDIR)/build/$(1)
layout_results = $(CURDIR)/build/$(1)/results/asap7/$(1)/base
layout_logs = $(CURDIR)/build/$(1)/logs/asap7/$(1)/base
layout_scripts = $(wildcard flow/scan_*.tcl flow/pin_edges.tcl flow/$(1)/*.tcl) flow/$(1)/config.mk
layout_lefs = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
	$(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
	$(if $(filter klaipeda_gbx,$(1)),$(PLATFORM_LEF)/fakeregfile_128x64.lef $(PORT_RESULTS)/gbx_port.lef)
layout_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(call layout_work,$(1)) \
	FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(OPENROAD_EXE) \
	NUM_CORES=$(LAYOUT_THREADS) \
	DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	-o $(call layout_results,$(1))/1_2_yosys.v \
	-o $(call layout_results,$(1))/1_2_yosys.sdc

PORT_RESULTS = $(call layout_results,gbx_port)
TOP_RESULTS = $(call layout_results,klaipeda_gbx)

.PHONY: floorplan place $(foreach level,$(LAYOUT_LEVELS),floorplan-$(level) place-$(level) check-floorplan-$(level))

floorplan: $(foreach level,$(LAYOUT_LEVELS),floorplan-$(level))
place: $(foreach level,$(LAYOUT_LEVELS),place-$(level))

# One level: netlist, floorplan and placement in the flow scripts, then a
# DEF of each, the timing at placement and a picture. A change of the
# netlist, constraints or layout scripts starts the level again from the
# floorplan.
define layout_level
$(call layout_results,$(1))/1_2_yosys.v: build/$(1)/synth.v
	mkdir -p $$(dir $$@)
	cp $$< $$@

$(call layout_results,$(1))/1_2_yosys.sdc: constraints/$(1)/flow.sdc
	mkdir -p $$(dir $$@)
	cp $$< $$@

$(call layout_results,$(1))/2_floorplan.odb: $(call layout_results,$(1))/1_2_yosys.v \
		$(call layout_results,$(1))/1_2_yosys.sdc $(call layout_scripts,$(1)) $(2)
	rm -f $(call layout_results,$(1))/1_synth.* $(call layout_results,$(1))/[23]_*
	$$(call layout_make,$(1)) floorplan

$(call layout_results,$(1))/3_place.odb: $(call layout_results,$(1))/2_floorplan.odb
	rm -f $(call layout_results,$(1))/3_*
	$$(call layout_make,$(1)) place

$(call layout_results,$(1))/%.def: $(call layout_results,$(1))/%.odb
	$$(call layout_make,$(1)) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=$$*_def \
		ODB_FILE=$$< DEF_FILE=$$@

$(call layout_logs,$(1))/3_place_timing.log: $(call layout_results,$(1))/3_place.odb
	$$(call layout_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_place_timing

$(call layout_work,$(1))/place.png: $(call layout_results,$(1))/3_place.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$< PICTURE_FILE=$$@ PICTURE_LEFS="$(call layout_lefs,$(1))" \
		$(PICTURE_EXE) -no_init -exit $(CURDIR)/flow/picture.tcl

floorplan-$(1): $(call layout_results,$(1))/2_floorplan.def

place-$(1): $(call layout_results,$(1))/3_place.def $(call layout_logs,$(1))/3_place_timing.log \
		$(call layout_work,$(1))/place.png
	@grep -h "^outline:" $(call layout_logs,$(1))/2_1_floorplan.log
	@grep -h "^worst slack\|^tns" $(call layout_logs,$(1))/3_place_timing.log

check-floorplan-$(1): $(call layout_results,$(1))/2_floorplan.def $(call layout_results,$(1))/3_place.def
	python3 tests/check_floorplan.py --config flow/$(1)/config.mk \
		--floorplan $(call layout_results,$(1))/2_floorplan.def \
		--placed $(call layout_results,$(1))/3_place.def \
		$$(foreach lef,$(call layout_lefs,$(1)),--lef $$(lef))
endef

$(eval $(call layout_level,gbx_port,))
$(eval $(call layout_level,klaipeda_gbx,$(PORT_RESULTS)/gbx_port.lef))

# The port as the top sees it. Each corner's timing view is written in a
# session of its own: with several corners loaded, every view gets the
# slow corner's clock-to-output.
$(PORT_RESULTS)/gbx_port.lef: $(PORT_RESULTS)/$(PORT_ABSTRACT_SOURCE).odb
	for corner in slow typical fast; do \
		$(call layout_make,gbx_port) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
			ABSTRACT_SOURCE=$(PORT_ABSTRACT_SOURCE) CORNERS=$$corner || exit 1; \
	done
