# Release 1.2: both levels laid out anew from release 1.1's RTL with the
# receive words captured on the falling edge, on release 1.0's floorplan.
# Each level's results stand in a flow variant of their own.
R12_VARIANT = release_1_2
r12_config = $(CURDIR)/flow/release_1_2/$(1).mk
r12_results = $(CURDIR)/build/$(1)/results/asap7/$(1)/$(R12_VARIANT)
r12_logs = $(CURDIR)/build/$(1)/logs/asap7/$(1)/$(R12_VARIANT)
r12_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(call r12_config,$(1)) \
	WORK_HOME=$(call layout_work,$(1)) \
	FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(OPENROAD_EXE) \
	NUM_CORES=$(LAYOUT_THREADS) \
	DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	MAKE_TRACKS=$(LAYOUT_TRACKS) \
	FLOW_VARIANT=$(R12_VARIANT) \
	-o $(call r12_results,$(1))/1_2_yosys.v \
	-o $(call r12_results,$(1))/1_2_yosys.sdc

R12_PORT_RESULTS = $(call r12_results,gbx_port)
R12_TOP_RESULTS = $(call r12_results,klaipeda_gbx)
R12_PORT_LOGS = $(call r12_logs,gbx_port)
R12_TOP_LOGS = $(call r12_logs,klaipeda_gbx)
R12_PORT_VIEWS = $(CURDIR)/build/gbx_port_1_2/views
R12_TOP_VIEWS = $(CURDIR)/build/klaipeda_gbx_1_2/views

# the scripts that the floorplan and placement read: release 1.0's, the
# level's own of the release and the tool settings
r12_hooks_gbx_port = port_floorplan.tcl scan_stitch.tcl port_buffers.tcl clock_inverters.tcl cts_timing.tcl
r12_hooks_klaipeda_gbx = top_buffers.tcl
r12_scripts = $(filter-out flow/scan_stitch.tcl,$(call layout_scripts,$(1))) \
	$(addprefix flow/release_1_2/,$(r12_hooks_$(1))) flow/release_1_2/$(1).mk

# $(call r12_level,LEVEL,EXTRA_PREREQUISITES)
# One rule makes each file. The final stage's rule writes the final DEF
# again from the final database, because the stock final stage leaves the
# routing blockages out of the DEF that it writes, and it clears the stream
# writer's dates from the GDS. A separate rule for the DEF ran only where a
# target asked for the DEF, which make signoff did not.
define r12_level
$(call r12_results,$(1))/1_2_yosys.v: build/$(1)_1_2/synth.v
	mkdir -p $$(dir $$@)
	cp $$< $$@

$(call r12_results,$(1))/1_2_yosys.sdc: constraints/$(1)/flow_1_2.sdc
	mkdir -p $$(dir $$@)
	cp $$< $$@

$(call r12_results,$(1))/2_floorplan.odb: $(call r12_results,$(1))/1_2_yosys.v \
		$(call r12_results,$(1))/1_2_yosys.sdc $(call r12_scripts,$(1)) $(2)
	rm -f $(call r12_results,$(1))/1_synth.* $(call r12_results,$(1))/[23456]_*
	$$(call r12_make,$(1)) floorplan

$(call r12_results,$(1))/3_place.odb: $(call r12_results,$(1))/2_floorplan.odb
	rm -f $(call r12_results,$(1))/[3456]_*
	$$(call r12_make,$(1)) place

$(call r12_results,$(1))/2_floorplan.def: $(call r12_results,$(1))/2_floorplan.odb
	$$(call r12_make,$(1)) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=2_floorplan_def \
		ODB_FILE=$$< DEF_FILE=$$@

$(call r12_results,$(1))/3_place.def: $(call r12_results,$(1))/3_place.odb
	$$(call r12_make,$(1)) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=3_place_def \
		ODB_FILE=$$< DEF_FILE=$$@

$(call r12_results,$(1))/4_cts.odb: $(call r12_results,$(1))/3_place.odb flow/wire_rc.tcl flow/cts_timing.tcl
	rm -f $(call r12_results,$(1))/[456]_*
	$$(call r12_make,$(1)) do-cts

$(call r12_results,$(1))/5_1_grt.odb: $(call r12_results,$(1))/4_cts.odb
	rm -f $(call r12_results,$(1))/[56]_*
	$$(call r12_make,$(1)) do-5_1_grt

$(call r12_results,$(1))/5_route.odb: $(call r12_results,$(1))/5_1_grt.odb flow/eco_hold.tcl
	rm -f $(call r12_results,$(1))/5_[23]_* $(call r12_results,$(1))/5_route.* $(call r12_results,$(1))/6_*
	$$(call r12_make,$(1)) do-5_2_route
	$$(call r12_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_2_eco_hold
	$$(call r12_make,$(1)) do-5_3_fillcell do-5_route do-5_route.sdc

$(call r12_results,$(1))/6_final.gds: $(call r12_results,$(1))/5_route.odb flow/gds_dates.py
	rm -f $(call r12_results,$(1))/6_*
	$$(call r12_make,$(1)) do-finish do-gds
	python3 flow/gds_dates.py $(call r12_results,$(1))/6_1_merged.gds $$@
	$$(call r12_make,$(1)) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=6_final_def \
		ODB_FILE=$(call r12_results,$(1))/6_final.odb DEF_FILE=$(call r12_results,$(1))/6_final.def

$(call r12_results,$(1))/6_final.odb $(call r12_results,$(1))/6_final.v $(call r12_results,$(1))/6_final.def: \
	$(call r12_results,$(1))/6_final.gds

$(call r12_logs,$(1))/%_timing.log: $(call r12_results,$(1))/%.odb flow/report_stage.tcl
	$$(call r12_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=$$*_timing \
		REPORT_STAGE=$$*

$(call r12_logs,$(1))/3_place_timing.log: $(call r12_results,$(1))/3_place.odb flow/report_place.tcl
	$$(call r12_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_place_timing

build/$(1)_1_2/%.png: $(call r12_results,$(1))/%.def $(call r12_results,$(1))/6_final.gds
	mkdir -p $$(dir $$@)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$< PICTURE_FILE=$$@ PICTURE_LEFS="$(call r12_lefs,$(1))" \
		$(PICTURE_EXE) -no_init -exit $(CURDIR)/flow/picture.tcl
endef

r12_lefs = $(wordlist 1,3,$(call layout_lefs,$(1))) \
	$(if $(filter klaipeda_gbx,$(1)),$(PLATFORM_LEF)/fakeregfile_128x64.lef $(R12_PORT_RESULTS)/gbx_port.lef)

# the port as the top sees it, one corner a session
R12_PORT_ABSTRACT_FILES = $(addprefix $(R12_PORT_RESULTS)/gbx_port,.lef _slow.lib _typical.lib _fast.lib)

$(R12_PORT_ABSTRACT_FILES) &: $(R12_PORT_RESULTS)/6_final.odb flow/abstract.tcl flow/wire_rc.tcl \
		flow/release_1_2/gbx_port.mk constraints/gbx_port/func.sdc $(SDC_HELPER)
	for corner in slow typical fast; do \
		$(call r12_make,gbx_port) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
			ABSTRACT_SOURCE=6_final CORNERS=$$corner || exit 1; \
	done
	for view in $(R12_PORT_ABSTRACT_FILES); do \
		test -s $$view || { echo "$$view is missing or empty" >&2; exit 1; }; \
	done

$(eval $(call r12_level,gbx_port,))
$(eval $(call r12_level,klaipeda_gbx,$(R12_PORT_ABSTRACT_FILES) $(R12_PORT_RESULTS)/6_final.gds))

# the top's trunk arrivals after each stage
$(R12_TOP_LOGS)/%_trunks.log: $(R12_TOP_RESULTS)/%.odb flow/klaipeda_gbx/trunk_report.tcl \
		flow/klaipeda_gbx/clock_window.tcl
	$(call r12_make,klaipeda_gbx) run RUN_SCRIPT=$(CURDIR)/flow/klaipeda_gbx/trunk_report.tcl \
		RUN_LOG_NAME_STEM=$*_trunks REPORT_STAGE=$*

# stage targets
R12_STAGES = place cts groute route final
.PHONY: synth-1.2 $(foreach stage,$(R12_STAGES),$(stage)-1.2 $(stage)-gbx_port-1.2 $(stage)-klaipeda_gbx-1.2) \
	views-1.2 check-place-1.2

synth-1.2: build/gbx_port_1_2/synth.v build/klaipeda_gbx_1_2/synth.v

r12_slack = grep -h "^worst slack\|^tns" $(1)

place-gbx_port-1.2: $(R12_PORT_RESULTS)/3_place.def $(R12_PORT_LOGS)/3_place_timing.log
	@grep -h "^outline:" $(R12_PORT_LOGS)/2_1_floorplan.log
	@$(call r12_slack,$(R12_PORT_LOGS)/3_place_timing.log)

place-klaipeda_gbx-1.2: $(R12_TOP_RESULTS)/3_place.def $(R12_TOP_LOGS)/3_place_timing.log
	@grep -h "^outline:" $(R12_TOP_LOGS)/2_1_floorplan.log
	@$(call r12_slack,$(R12_TOP_LOGS)/3_place_timing.log)

cts-gbx_port-1.2: $(R12_PORT_RESULTS)/4_cts.odb $(R12_PORT_LOGS)/4_cts_timing.log
	@grep -h "^worst slack\|^tns\|^core_clk\|^hrx_clk\|^htx_clk\|^lrx_clk\|^ltx_clk" $(R12_PORT_LOGS)/4_cts_timing.log

groute-gbx_port-1.2: $(R12_PORT_RESULTS)/5_1_grt.odb $(R12_PORT_LOGS)/5_1_grt_timing.log
	@grep -h "Total.*overflow\|^Total " $(R12_PORT_LOGS)/5_1_grt.log | tail -n 2
	@$(call r12_slack,$(R12_PORT_LOGS)/5_1_grt_timing.log)

route-gbx_port-1.2: $(R12_PORT_RESULTS)/5_route.odb
	@grep -h "Number of violations" $(R12_PORT_LOGS)/5_2_route.log | tail -n 1

final-gbx_port-1.2: $(R12_PORT_RESULTS)/6_final.def $(R12_PORT_LOGS)/6_final_timing.log build/gbx_port_1_2/6_final.png
	@$(call r12_slack,$(R12_PORT_LOGS)/6_final_timing.log)

cts-klaipeda_gbx-1.2: $(R12_TOP_RESULTS)/4_cts.odb $(R12_TOP_LOGS)/4_cts_timing.log $(R12_TOP_LOGS)/4_cts_trunks.log
	@$(call r12_slack,$(R12_TOP_LOGS)/4_cts_timing.log)
	@grep -h $(top_trunk_lines) $(R12_TOP_LOGS)/4_cts_trunks.log

groute-klaipeda_gbx-1.2: $(R12_TOP_RESULTS)/5_1_grt.odb $(R12_TOP_LOGS)/5_1_grt_timing.log \
		$(R12_TOP_LOGS)/5_1_grt_trunks.log
	@grep -h "Total.*overflow\|^Total " $(R12_TOP_LOGS)/5_1_grt.log | tail -n 2
	@$(call r12_slack,$(R12_TOP_LOGS)/5_1_grt_timing.log)
	@grep -h $(top_trunk_lines) $(R12_TOP_LOGS)/5_1_grt_trunks.log

route-klaipeda_gbx-1.2: $(R12_TOP_RESULTS)/5_route.odb
	@grep -h "Number of violations" $(R12_TOP_LOGS)/5_2_route.log | tail -n 1

final-klaipeda_gbx-1.2: $(R12_TOP_RESULTS)/6_final.def $(R12_TOP_LOGS)/6_final_timing.log \
		$(R12_TOP_LOGS)/6_final_trunks.log build/klaipeda_gbx_1_2/6_final.png
	grep -q "^BLOCKAGES" $(R12_TOP_RESULTS)/6_final.def
	@$(call r12_slack,$(R12_TOP_LOGS)/6_final_timing.log)
	@grep -h $(top_trunk_lines) $(R12_TOP_LOGS)/6_final_trunks.log

$(foreach stage,$(R12_STAGES),$(eval $(stage)-1.2: $(stage)-gbx_port-1.2 $(stage)-klaipeda_gbx-1.2))

# hand-off views
R12_PORT_VIEW_FILES = $(call view_files,gbx_port,$(R12_PORT_VIEWS),$(PORT_CORNERS),$(PORT_MODES))
R12_TOP_VIEW_FILES = $(call view_files,klaipeda_gbx,$(R12_TOP_VIEWS),$(TOP_CORNERS),$(TOP_MODES))
r12_view_sdc = constraints/$(1)/$(if $(wildcard constraints/$(1)/$(2)_1_2.sdc),$(2)_1_2,$(2)).sdc
$(eval $(call views_level,gbx_port,$(R12_PORT_RESULTS),$(R12_PORT_VIEWS),$(PORT_CORNERS),$(PORT_MODES), \
	flow/release_1_2/gbx_port.mk,r12_make,r12_view_sdc))
$(eval $(call views_level,klaipeda_gbx,$(R12_TOP_RESULTS),$(R12_TOP_VIEWS),$(TOP_CORNERS),$(TOP_MODES), \
	flow/release_1_2/klaipeda_gbx.mk $(R12_PORT_ABSTRACT_FILES),r12_make,r12_view_sdc))

# the top's LEF and DEF against the PLL keep-out of the integration notes
views-1.2: $(R12_PORT_VIEW_FILES) $(R12_TOP_VIEW_FILES)
	python3 tests/check_keepout.py --lef $(R12_TOP_VIEWS)/klaipeda_gbx.lef --def $(R12_TOP_VIEWS)/klaipeda_gbx.def

# the port right after global placement, as in CI
check-place-1.2: $(R12_PORT_RESULTS)/3_place.odb
	$(call r12_make,gbx_port) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_check_place \
		CHECK_PLACE_SDC="$(foreach mode,flow_1_2 func shift,$(CURDIR)/constraints/gbx_port/$(mode).sdc)"
	grep -q "^check_place: gbx_port .* passed$$" $(R12_PORT_LOGS)/3_check_place.log

# the top's timing views against flat timing of both levels, and the
# check's rejection of a fast view with the slow corner's delays
R12_VIEWS_CHECK_OUT = $(CURDIR)/build/checks_release_1_2/views_check
r12_views_check = PYTHONDONTWRITEBYTECODE=1 python3 signoff/checks/views_check.py \
	--port-views $(R12_PORT_VIEWS) --top-views $(R12_TOP_VIEWS) --port-results $(R12_PORT_RESULTS) \
	--top-results $(R12_TOP_RESULTS) --timer $(VIEWS_CHECK_TIMER) --threads $(VIEWS_CHECK_THREADS) \
	--tolerance $(VIEWS_CHECK_TOLERANCE)

.PHONY: check-views-1.2 check-views-reject-1.2 latency-1.2 xcheck-1.2 own-checks-1.2

check-views-1.2:
	$(r12_views_check) --out $(R12_VIEWS_CHECK_OUT)

check-views-reject-1.2:
	mkdir -p $(R12_VIEWS_CHECK_OUT)_reject
	sed 's/library (gbx_port_slow)/library (gbx_port_fast)/' $(R12_PORT_VIEWS)/gbx_port_slow.lib \
		> $(R12_VIEWS_CHECK_OUT)_reject/gbx_port_fast.lib
	out=$$($(r12_views_check) --corners FF --port-libs $(R12_VIEWS_CHECK_OUT)_reject \
		--out $(R12_VIEWS_CHECK_OUT)_reject); \
		status=$$?; echo "$$out"; [ $$status -ne 0 ] && echo "$$out" | grep -q "^FAIL views_check "

# latency in core cycles and the four-state check on release 1.2's RTL and bench
latency-1.2: build/release_1_2/src/applied
	LATENCY_SOURCE=build/release_1_2/src LATENCY_STAGE_OUT=build/latency_stage_1_2 tests/latency_stage/run.sh

xcheck-1.2: build/release_1_2/src/applied
	XCHECK_SOURCE=build/release_1_2/src XCHECK_OUT=build/xcheck_1_2 tests/xcheck/run.sh

# the own checks on release 1.2's databases, then the release's further
# checks, each with a PASS or FAIL line and its log
R12_RELEASE_CHECKS = latency-1.2 xcheck-1.2 check-views-1.2 check-views-reject-1.2 check-own-checks-reject

own-checks-1.2:
	@mkdir -p build/checks_release_1_2
	@status=0; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	for target in $(R12_RELEASE_CHECKS); do \
		if $(MAKE) --no-print-directory $$target > build/checks_release_1_2/$$target.log 2>&1; then \
			echo "PASS $$target"; \
		else \
			echo "FAIL $$target (build/checks_release_1_2/$$target.log)"; status=1; \
		fi; \
	done; \
	exit $$status

# the placed port against the floorplan and scan targets, with release 1.0's settings
.PHONY: check-floorplan-1.2 equiv-place-1.2
check-floorplan-1.2: $(R12_PORT_RESULTS)/2_floorplan.def $(R12_PORT_RESULTS)/3_place.def
	python3 tests/check_floorplan.py --config flow/gbx_port/config.mk \
		--floorplan $(R12_PORT_RESULTS)/2_floorplan.def --placed $(R12_PORT_RESULTS)/3_place.def \
		$(foreach lef,$(call layout_lefs,gbx_port),--lef $(lef))

# equivalence of the placed port with release 1.2's RTL in function mode
equiv-place-1.2: build/gbx_port_1_2/equiv_place.pass

build/gbx_port_1_2/place.v: $(R12_PORT_RESULTS)/3_place.odb flow/write_netlist.tcl
	$(call r12_make,gbx_port) run RUN_SCRIPT=$(CURDIR)/flow/write_netlist.tcl RUN_LOG_NAME_STEM=3_place_netlist \
		NETLIST_STAGE=3_place NETLIST_FILE=$(CURDIR)/$@
	test -s $@

build/gbx_port_1_2/equiv_place.pass: build/gbx_port_1_2/place.v build/gbx_port_1_2/synth.v $(EQUIV_PLACE_STAMP)
	$(call equivalence,gbx_port,$<,build/gbx_port_1_2/stages,$(PORT_CLOCKS),$(PORT_RESETS),$(@:.pass=), \
		$(R12_PORT_SOURCES) $(addprefix --hold ,$(PORT_FUNCTION_INPUTS)) $(addprefix --drop-output ,$(PORT_SCAN_OUTPUTS)))
	touch $@

# the routed pictures of the release record, scaled down for the repository
.PHONY: pictures-1.2
pictures-1.2: runs/gbx_port_route_1_2.png runs/klaipeda_gbx_route_1_2.png

runs/gbx_port_route_1_2.png: build/gbx_port_1_2/6_final.png
	convert $< -resize 800x800 -strip -colors 64 $@

runs/klaipeda_gbx_route_1_2.png: build/klaipeda_gbx_1_2/6_final.png
	convert $< -resize 400x1200 -strip -colors 64 $@
