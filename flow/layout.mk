FLOW_HOME ?= /opt/orfs/flow
# the layout repeats exactly only at a fixed thread count
LAYOUT_THREADS ?= 8
LAYOUT_LEVELS = gbx_port klaipeda_gbx
PICTURE_EXE ?= openroad

# The platform sets DONT_USE_CELLS and MAKE_TRACKS itself, so both are
# given on the command line. DFFHQx4 has no scan twin. The platform bars
# every cell of fractional drive (*xp*), the hold buffers HB1xp67 to
# HB4xp67 among them. Those are made for hold delay (34 ps at FF for
# HB4xp67 against 18 ps for BUFx4 of the same area), so the weak gates are
# barred by name and the hold buffers are left to hold repair.
LAYOUT_WEAK_CELLS = *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
	INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* AOI31xp67_ASAP7* OAI31xp67_ASAP7*
LAYOUT_DONT_USE = *x1p*_ASAP7* $(LAYOUT_WEAK_CELLS) SDF* ICG* DFFHQx4*
LAYOUT_TRACKS = $(CURDIR)/flow/tracks.tcl

# The top is placed against the port's abstract from this stage. An
# abstract from before routing gives the top a clock latency that the
# routed port does not have, and the top's tree is balanced to it.
PORT_ABSTRACT_SOURCE ?= 6_final

PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
layout_work = $(CURDIR)/build/$(1)
layout_results = $(CURDIR)/build/$(1)/results/asap7/$(1)/base
layout_logs = $(CURDIR)/build/$(1)/logs/asap7/$(1)/base
layout_scripts = $(wildcard flow/scan_*.tcl flow/pin_edges.tcl flow/tracks.tcl flow/$(1)/*.tcl) flow/$(1)/config.mk \
	tools/router.mk $(wildcard tools/hooks/*.tcl)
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
	MAKE_TRACKS=$(LAYOUT_TRACKS) \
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

# Clock tree, routing, the final stage and the hand-off views of the port.
# One rule makes each file, and each depends on its inputs' content alone:
# the final stage's rule writes the final DEF again from the final
# database, because the stock final stage leaves the routing blockages out
# of its own, and it clears the stream writer's dates from every GDS.
# Each stage starts from the database that the stage before it saved, so
# a stage can be run again alone, and a new placement redoes all of them.
PORT_LOGS = $(call layout_logs,gbx_port)
PORT_VIEWS = $(call layout_work,gbx_port)/views
PORT_CORNERS = slow typical fast
PORT_MODES = func shift

.PHONY: cts-gbx_port groute-gbx_port route-gbx_port final-gbx_port views-gbx_port

$(PORT_RESULTS)/4_cts.odb: $(PORT_RESULTS)/3_place.odb flow/gbx_port/config.mk flow/wire_rc.tcl flow/cts_timing.tcl
	rm -f $(PORT_RESULTS)/[456]_*
	$(call layout_make,gbx_port) do-cts

$(PORT_RESULTS)/5_1_grt.odb: $(PORT_RESULTS)/4_cts.odb
	rm -f $(PORT_RESULTS)/[56]_*
	$(call layout_make,gbx_port) do-5_1_grt

$(PORT_RESULTS)/5_route.odb: $(PORT_RESULTS)/5_1_grt.odb flow/eco_hold.tcl
	rm -f $(PORT_RESULTS)/5_[23]_* $(PORT_RESULTS)/5_route.* $(PORT_RESULTS)/6_*
	$(call layout_make,gbx_port) do-5_2_route
	$(call layout_make,gbx_port) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_2_eco_hold
	$(call layout_make,gbx_port) do-5_3_fillcell do-5_route do-5_route.sdc

$(PORT_RESULTS)/6_final.gds: $(PORT_RESULTS)/5_route.odb flow/gds_dates.py
	rm -f $(PORT_RESULTS)/6_*
	$(call layout_make,gbx_port) do-finish do-gds
	python3 flow/gds_dates.py $(PORT_RESULTS)/6_1_merged.gds $@
	$(call layout_make,gbx_port) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=6_final_def \
		ODB_FILE=$(PORT_RESULTS)/6_final.odb DEF_FILE=$(PORT_RESULTS)/6_final.def

$(PORT_RESULTS)/6_final.def $(PORT_RESULTS)/6_final.odb: $(PORT_RESULTS)/6_final.gds

$(PORT_LOGS)/%_timing.log: $(PORT_RESULTS)/%.odb flow/report_stage.tcl
	$(call layout_make,gbx_port) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=$*_timing \
		REPORT_STAGE=$*

$(call layout_work,gbx_port)/route.png: $(PORT_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_LEFS="$(call layout_lefs,gbx_port)" \
		$(PICTURE_EXE) -no_init -exit $(CURDIR)/flow/picture.tcl

cts-gbx_port: $(PORT_RESULTS)/4_cts.odb $(PORT_LOGS)/4_cts_timing.log
	@grep -h "^worst slack\|^tns\|^core_clk\|^hrx_clk\|^htx_clk\|^lrx_clk\|^ltx_clk" $(PORT_LOGS)/4_cts_timing.log

groute-gbx_port: $(PORT_RESULTS)/5_1_grt.odb $(PORT_LOGS)/5_1_grt_timing.log
	@grep -h "Total.*overflow\|^Total " $(PORT_LOGS)/5_1_grt.log | tail -n 2
	@grep -h "^worst slack\|^tns" $(PORT_LOGS)/5_1_grt_timing.log

route-gbx_port: $(PORT_RESULTS)/5_route.odb
	@grep -h "Number of violations" $(PORT_LOGS)/5_2_route.log | tail -n 1

final-gbx_port: $(PORT_RESULTS)/6_final.gds $(PORT_LOGS)/6_final_timing.log $(call layout_work,gbx_port)/route.png
	@grep -h "^worst slack\|^tns" $(PORT_LOGS)/6_final_timing.log

# The views are written in sessions of their own, one a corner for the
# timing model and the parasitics and one a mode for the constraints. The
# constraint sessions read the slow corner's parasitics, so they run last.
# The SDCs source the sign-off helper, which is read as a prerequisite.
SDC_HELPER ?= /opt/signoff/sdc.tcl
view_files = $(addprefix $(2)/$(1),.gds .lef .def .v $(foreach corner,$(3),_$(corner).lib _$(corner).spef) \
	$(foreach mode,$(4),_$(mode).sdc))

# the sign-off constraints of a level's mode
view_sdc = constraints/$(1)/$(2).sdc

# $(call views_level,LEVEL,RESULTS,VIEWS,CORNERS,MODES,PREREQUISITES[,MAKE_FUNCTION[,SDC_FUNCTION]])
define views_level
$(call view_files,$(1),$(3),$(4),$(5)) &: $(2)/6_final.odb $(2)/6_final.gds flow/views.tcl flow/keepout_lef.tcl \
		flow/wire_rc.tcl flow/$(1)/config.mk $(SDC_HELPER) $(foreach mode,$(5),$(call $(or $(8),view_sdc),$(1),$(mode))) $(6)
	rm -f $(call view_files,$(1),$(3),$(4),$(5))
	mkdir -p $(3)
	for corner in $(4); do \
		$$(call $(or $(7),layout_make),$(1)) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$$$corner \
			VIEW_KIND=timing VIEW_CORNER=$$$$corner VIEW_MODE=func VIEW_SDC=$(CURDIR)/$(call $(or $(8),view_sdc),$(1),func) \
			VIEWS_DIR=$(3) || exit 1; \
	done
	$(foreach mode,$(5),$$(call $(or $(7),layout_make),$(1)) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl \
		RUN_LOG_NAME_STEM=views_$(mode) VIEW_KIND=sdc VIEW_CORNER=slow VIEW_MODE=$(mode) \
		VIEW_SDC=$(CURDIR)/$(call $(or $(8),view_sdc),$(1),$(mode)) VIEWS_DIR=$(3) && ) true
	cp $(2)/6_final.gds $(3)/$(1).gds
	cp $(2)/6_final.v $(3)/$(1).v
	for view in $(call view_files,$(1),$(3),$(4),$(5)); do \
		test -s $$$$view || { echo "$$$$view is missing or empty" >&2; exit 1; }; \
	done
	! grep -n "^ *source\|at_mean_arrival\|mean_clock_arrival" $(foreach mode,$(5),$(3)/$(1)_$(mode).sdc)
endef

PORT_VIEW_FILES = $(call view_files,gbx_port,$(PORT_VIEWS),$(PORT_CORNERS),$(PORT_MODES))
$(eval $(call views_level,gbx_port,$(PORT_RESULTS),$(PORT_VIEWS),$(PORT_CORNERS),$(PORT_MODES),))

views-gbx_port: $(PORT_VIEW_FILES)

# The port as the top sees it. Each corner's timing view is written in a
# session of its own: with several corners loaded, every view gets the
# slow corner's clock-to-output.
PORT_ABSTRACT_FILES = $(addprefix $(PORT_RESULTS)/gbx_port,.lef _slow.lib _typical.lib _fast.lib)

$(PORT_ABSTRACT_FILES) &: $(PORT_RESULTS)/$(PORT_ABSTRACT_SOURCE).odb flow/abstract.tcl flow/wire_rc.tcl \
		flow/gbx_port/config.mk constraints/gbx_port/func.sdc $(SDC_HELPER)
	for corner in slow typical fast; do \
		$(call layout_make,gbx_port) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
			ABSTRACT_SOURCE=$(PORT_ABSTRACT_SOURCE) CORNERS=$$corner || exit 1; \
	done
	for view in $(PORT_ABSTRACT_FILES); do \
		test -s $$view || { echo "$$view is missing or empty" >&2; exit 1; }; \
	done

# Clock tree, routing, the final stage and the views of the top, as for
# the port. The trunk report gives the core clock's arrivals at the gates,
# the trunks and the ports' clock pins after each stage.
TOP_LOGS = $(call layout_logs,klaipeda_gbx)
TOP_VIEWS = $(call layout_work,klaipeda_gbx)/views
TOP_CORNERS = slow typical fast
TOP_MODES = func shift

.PHONY: cts-klaipeda_gbx groute-klaipeda_gbx route-klaipeda_gbx final-klaipeda_gbx views-klaipeda_gbx

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb flow/klaipeda_gbx/config.mk flow/wire_rc.tcl flow/cts_timing.tcl
	rm -f $(TOP_RESULTS)/[456]_*
	$(call layout_make,klaipeda_gbx) do-cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb
	rm -f $(TOP_RESULTS)/[56]_*
	$(call layout_make,klaipeda_gbx) do-5_1_grt

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb flow/eco_hold.tcl
	rm -f $(TOP_RESULTS)/5_[23]_* $(TOP_RESULTS)/5_route.* $(TOP_RESULTS)/6_*
	$(call layout_make,klaipeda_gbx) do-5_2_route
	$(call layout_make,klaipeda_gbx) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_2_eco_hold
	$(call layout_make,klaipeda_gbx) do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb flow/gds_dates.py
	rm -f $(TOP_RESULTS)/6_*
	$(call layout_make,klaipeda_gbx) do-finish do-gds
	python3 flow/gds_dates.py $(TOP_RESULTS)/6_1_merged.gds $@
	$(call layout_make,klaipeda_gbx) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=6_final_def \
		ODB_FILE=$(TOP_RESULTS)/6_final.odb DEF_FILE=$(TOP_RESULTS)/6_final.def

$(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/6_final.gds

$(TOP_LOGS)/%_timing.log: $(TOP_RESULTS)/%.odb flow/report_stage.tcl
	$(call layout_make,klaipeda_gbx) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=$*_timing \
		REPORT_STAGE=$*

$(TOP_LOGS)/%_trunks.log: $(TOP_RESULTS)/%.odb flow/klaipeda_gbx/trunk_report.tcl flow/klaipeda_gbx/clock_window.tcl
	$(call layout_make,klaipeda_gbx) run RUN_SCRIPT=$(CURDIR)/flow/klaipeda_gbx/trunk_report.tcl \
		RUN_LOG_NAME_STEM=$*_trunks REPORT_STAGE=$*

$(call layout_work,klaipeda_gbx)/route.png: $(TOP_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_LEFS="$(call layout_lefs,klaipeda_gbx)" \
		$(PICTURE_EXE) -no_init -exit $(CURDIR)/flow/picture.tcl

top_trunk_lines = "^trunk arrivals\|^top registers\|^top macros\|^port registers\|^block skew\|^insertion\|^trunks"

cts-klaipeda_gbx: $(TOP_RESULTS)/4_cts.odb $(TOP_LOGS)/4_cts_timing.log $(TOP_LOGS)/4_cts_trunks.log
	@grep -h "^worst slack\|^tns" $(TOP_LOGS)/4_cts_timing.log
	@grep -h $(top_trunk_lines) $(TOP_LOGS)/4_cts_trunks.log

groute-klaipeda_gbx: $(TOP_RESULTS)/5_1_grt.odb $(TOP_LOGS)/5_1_grt_timing.log $(TOP_LOGS)/5_1_grt_trunks.log
	@grep -h "Total.*overflow\|^Total " $(TOP_LOGS)/5_1_grt.log | tail -n 2
	@grep -h "^worst slack\|^tns" $(TOP_LOGS)/5_1_grt_timing.log
	@grep -h $(top_trunk_lines) $(TOP_LOGS)/5_1_grt_trunks.log

route-klaipeda_gbx: $(TOP_RESULTS)/5_route.odb
	@grep -h "Number of violations" $(TOP_LOGS)/5_2_route.log | tail -n 1

final-klaipeda_gbx: $(TOP_RESULTS)/6_final.gds $(TOP_LOGS)/6_final_timing.log $(TOP_LOGS)/6_final_trunks.log \
		$(call layout_work,klaipeda_gbx)/route.png
	@grep -h "^worst slack\|^tns" $(TOP_LOGS)/6_final_timing.log
	@grep -h $(top_trunk_lines) $(TOP_LOGS)/6_final_trunks.log

# The top's sessions read the port's abstract at each corner, as its
# layout did.
TOP_VIEW_FILES = $(call view_files,klaipeda_gbx,$(TOP_VIEWS),$(TOP_CORNERS),$(TOP_MODES))
$(eval $(call views_level,klaipeda_gbx,$(TOP_RESULTS),$(TOP_VIEWS),$(TOP_CORNERS),$(TOP_MODES),$(PORT_ABSTRACT_FILES)))

# the LEF and DEF against the PLL keep-out of the integration notes
views-klaipeda_gbx: $(TOP_VIEW_FILES)
	python3 tests/check_keepout.py --lef $(TOP_VIEWS)/klaipeda_gbx.lef --def $(TOP_VIEWS)/klaipeda_gbx.def

# Checks on a level right after global placement: unconstrained endpoints,
# constraint queries that match nothing, macro placement and supply pins.
# CHECK_PLACE_SDC gives other constraints, the first of them timed.
.PHONY: $(foreach level,$(LAYOUT_LEVELS),check-place-$(level))

define check_place_level
check-place-$(1): $(call layout_results,$(1))/3_place.odb
	$$(call layout_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_check_place \
		CHECK_PLACE_SDC="$$(or $$(CHECK_PLACE_SDC),$(foreach mode,flow func shift,$(CURDIR)/constraints/$(1)/$(mode).sdc))"
	grep -q "^check_place: $(1) .* passed$$$$" $(call layout_logs,$(1))/3_check_place.log
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call check_place_level,$(level))))
