# Release 1.4: release 1.2's RTL, bench and model with the patches of
# release_1_4/ applied after those of release_1_2/, synthesized and laid
# out anew with release 1.3's flow and spare plan.
.PHONY: sources-1.4 synth-1.4 equiv-1.4
R14_PATCHES := $(R12_PATCHES) $(sort $(wildcard release_1_4/*.patch))
R14_SOURCES_STAMP := $(call content_stamp,build/release_1_4/sources.stamp,$(R14_PATCHES) $(ECO_BASE_SOURCES),)

build/release_1_4/src/applied: $(R14_SOURCES_STAMP)
	rm -rf build/release_1_4/src
	mkdir -p build/release_1_4/src
	cp -r rtl tb model build/release_1_4/src/
	rm -rf build/release_1_4/src/model/__pycache__
	for patch in $(R14_PATCHES); do patch -p1 -s -d build/release_1_4/src < $$patch || exit 1; done
	touch $@

sources-1.4: build/release_1_4/src/applied

# Synthesis reads the sources that the RTL patches give, so a change of the tests leaves the netlists alone.
R14_RTL_PATCHES := $(R12_RTL_PATCHES) $(sort $(wildcard release_1_4/*_rtl.patch))
R14_RTL_FILES = $(shell cd build/release_1_4/src 2>/dev/null && ls rtl/*/*.sv)
R14_PORT_SOURCES = $(addprefix build/release_1_4/src/,$(call packages_first,$(sort $(filter rtl/common/% rtl/port/%,$(R14_RTL_FILES)))))
R14_TOP_SOURCES = $(addprefix build/release_1_4/src/,$(call packages_first,$(sort $(filter rtl/common/% rtl/port/% rtl/top/%,$(R14_RTL_FILES)))))
R14_PORT_SYNTH_STAMP := $(call content_stamp,build/gbx_port_1_4/synth.stamp, \
	$(PORT_SOURCES) $(R14_RTL_PATCHES) constraints/gbx_port/func.sdc tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION))
R14_TOP_SYNTH_STAMP := $(call content_stamp,build/klaipeda_gbx_1_4/synth.stamp, \
	$(TOP_SOURCES) $(R14_RTL_PATCHES) constraints/klaipeda_gbx/func.sdc tools/synth.tcl tools/tools.mk, \
	$(SYNTH_VERSION) $(TOP_BLACKBOXES) $(TOP_MACROS))

build/gbx_port_1_4/synth.v: $(R14_PORT_SYNTH_STAMP) | build/release_1_4/src/applied
	$(call synthesize,gbx_port,build/gbx_port_1_4,constraints/gbx_port/func.sdc,,,$(R14_PORT_SOURCES))
	@sed -n '2,4p' build/gbx_port_1_4/results.txt

build/klaipeda_gbx_1_4/synth.v: $(R14_TOP_SYNTH_STAMP) | build/release_1_4/src/applied
	$(call synthesize,klaipeda_gbx,build/klaipeda_gbx_1_4,constraints/klaipeda_gbx/func.sdc,$(TOP_BLACKBOXES),$(TOP_MACROS),$(R14_TOP_SOURCES))
	@sed -n '2,4p' build/klaipeda_gbx_1_4/results.txt

# equivalence of release 1.4's synthesized port with its RTL
equiv-1.4: build/gbx_port_1_4/equiv.pass

build/gbx_port_1_4/equiv.pass: build/gbx_port_1_4/synth.v $(EQUIV_STAMP)
	$(call equivalence,gbx_port,build/gbx_port_1_4/synth.v,build/gbx_port_1_4/stages,$(PORT_CLOCKS),$(PORT_RESETS),build/gbx_port_1_4/equiv,$(R14_PORT_SOURCES))
	touch $@

# layout: release 1.3's flow, each level's results in a flow variant of
# their own
R14_VARIANT = release_1_4
r14_config = $(CURDIR)/flow/release_1_4/$(1).mk
r14_results = $(CURDIR)/build/$(1)/results/asap7/$(1)/$(R14_VARIANT)
r14_logs = $(CURDIR)/build/$(1)/logs/asap7/$(1)/$(R14_VARIANT)
r14_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(call r14_config,$(1)) \
	WORK_HOME=$(call layout_work,$(1)) \
	FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(OPENROAD_EXE) \
	NUM_CORES=$(LAYOUT_THREADS) \
	DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	MAKE_TRACKS=$(LAYOUT_TRACKS) \
	FLOW_VARIANT=$(R14_VARIANT) \
	-o $(call r14_results,$(1))/1_2_yosys.v \
	-o $(call r14_results,$(1))/1_2_yosys.sdc

R14_PORT_RESULTS = $(call r14_results,gbx_port)
R14_TOP_RESULTS = $(call r14_results,klaipeda_gbx)
R14_PORT_LOGS = $(call r14_logs,gbx_port)
R14_TOP_LOGS = $(call r14_logs,klaipeda_gbx)
R14_PORT_VIEWS = $(CURDIR)/build/gbx_port_1_4/views
R14_TOP_VIEWS = $(CURDIR)/build/klaipeda_gbx_1_4/views

# the scripts that the floorplan and placement read: release 1.3's and the
# level's settings of the release
r14_scripts = $(call r13_scripts,$(1)) flow/release_1_4/$(1).mk

# Each level's layout constraints bound the idle scan inputs of function mode: the port's own
# buffering to 230 ps, the top's route to each port's scan pins to 720 ps.
r14_flow_sdc_gbx_port = constraints/gbx_port/flow_1_4.sdc
r14_flow_sdc_klaipeda_gbx = constraints/klaipeda_gbx/flow_1_4.sdc

# $(call r14_level,LEVEL,EXTRA_PREREQUISITES)
# One rule makes each file. The final stage's rule writes the final DEF
# again from the final database, because the stock final stage leaves the
# routing blockages out of the DEF that it writes, and it clears the stream
# writer's dates from the GDS. A separate rule for the DEF ran only where a
# target asked for the DEF, which make signoff did not.
define r14_level
$(call r14_results,$(1))/1_2_yosys.v: build/$(1)_1_4/synth.v
	mkdir -p $$(dir $$@)
	cp $$< $$@

$(call r14_results,$(1))/1_2_yosys.sdc: $(r14_flow_sdc_$(1))
	mkdir -p $$(dir $$@)
	cp $$< $$@

$(call r14_results,$(1))/2_floorplan.odb: $(call r14_results,$(1))/1_2_yosys.v \
		$(call r14_results,$(1))/1_2_yosys.sdc $(call r14_scripts,$(1)) $(2)
	rm -f $(call r14_results,$(1))/1_synth.* $(call r14_results,$(1))/[23456]_*
	$$(call r14_make,$(1)) floorplan

$(call r14_results,$(1))/3_place.odb: $(call r14_results,$(1))/2_floorplan.odb
	rm -f $(call r14_results,$(1))/[3456]_*
	$$(call r14_make,$(1)) place

$(call r14_results,$(1))/2_floorplan.def: $(call r14_results,$(1))/2_floorplan.odb
	$$(call r14_make,$(1)) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=2_floorplan_def \
		ODB_FILE=$$< DEF_FILE=$$@

$(call r14_results,$(1))/3_place.def: $(call r14_results,$(1))/3_place.odb
	$$(call r14_make,$(1)) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=3_place_def \
		ODB_FILE=$$< DEF_FILE=$$@

$(call r14_results,$(1))/4_cts.odb: $(call r14_results,$(1))/3_place.odb flow/wire_rc.tcl flow/cts_timing.tcl
	rm -f $(call r14_results,$(1))/[456]_*
	$$(call r14_make,$(1)) do-cts

$(call r14_results,$(1))/5_1_grt.odb: $(call r14_results,$(1))/4_cts.odb
	rm -f $(call r14_results,$(1))/[56]_*
	$$(call r14_make,$(1)) do-5_1_grt

$(call r14_results,$(1))/5_route.odb: $(call r14_results,$(1))/5_1_grt.odb flow/eco_hold.tcl
	rm -f $(call r14_results,$(1))/5_[23]_* $(call r14_results,$(1))/5_route.* $(call r14_results,$(1))/6_*
	$$(call r14_make,$(1)) do-5_2_route
	$$(call r14_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_2_eco_hold
	$$(call r14_make,$(1)) do-5_3_fillcell do-5_route do-5_route.sdc

$(call r14_results,$(1))/6_final.gds: $(call r14_results,$(1))/5_route.odb flow/gds_dates.py
	rm -f $(call r14_results,$(1))/6_*
	$$(call r14_make,$(1)) do-finish do-gds
	python3 flow/gds_dates.py $(call r14_results,$(1))/6_1_merged.gds $$@
	$$(call r14_make,$(1)) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=6_final_def \
		ODB_FILE=$(call r14_results,$(1))/6_final.odb DEF_FILE=$(call r14_results,$(1))/6_final.def

$(call r14_results,$(1))/6_final.odb $(call r14_results,$(1))/6_final.v $(call r14_results,$(1))/6_final.def: \
	$(call r14_results,$(1))/6_final.gds

$(call r14_logs,$(1))/%_timing.log: $(call r14_results,$(1))/%.odb flow/report_stage.tcl
	$$(call r14_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=$$*_timing \
		REPORT_STAGE=$$*

$(call r14_logs,$(1))/3_place_timing.log: $(call r14_results,$(1))/3_place.odb flow/report_place.tcl
	$$(call r14_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_place_timing

build/$(1)_1_4/%.png: $(call r14_results,$(1))/%.def $(call r14_results,$(1))/6_final.gds
	mkdir -p $$(dir $$@)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$< PICTURE_FILE=$$@ PICTURE_LEFS="$(call r14_lefs,$(1))" \
		$(PICTURE_EXE) -no_init -exit $(CURDIR)/flow/picture.tcl
endef

r14_lefs = $(wordlist 1,3,$(call layout_lefs,$(1))) \
	$(if $(filter klaipeda_gbx,$(1)),$(PLATFORM_LEF)/fakeregfile_128x64.lef $(R14_PORT_RESULTS)/gbx_port.lef)

# the port as the top sees it, one corner a session
R14_PORT_ABSTRACT_FILES = $(addprefix $(R14_PORT_RESULTS)/gbx_port,.lef _slow.lib _typical.lib _fast.lib)

$(R14_PORT_ABSTRACT_FILES) &: $(R14_PORT_RESULTS)/6_final.odb flow/abstract.tcl flow/wire_rc.tcl \
		flow/release_1_4/gbx_port.mk constraints/gbx_port/func.sdc $(SDC_HELPER)
	for corner in slow typical fast; do \
		$(call r14_make,gbx_port) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
			ABSTRACT_SOURCE=6_final CORNERS=$$corner || exit 1; \
	done
	for view in $(R14_PORT_ABSTRACT_FILES); do \
		test -s $$view || { echo "$$view is missing or empty" >&2; exit 1; }; \
	done

$(eval $(call r14_level,gbx_port,))
$(eval $(call r14_level,klaipeda_gbx,$(R14_PORT_ABSTRACT_FILES) $(R14_PORT_RESULTS)/6_final.gds))

# the top's trunk arrivals after each stage
$(R14_TOP_LOGS)/%_trunks.log: $(R14_TOP_RESULTS)/%.odb flow/klaipeda_gbx/trunk_report.tcl \
		flow/klaipeda_gbx/clock_window.tcl
	$(call r14_make,klaipeda_gbx) run RUN_SCRIPT=$(CURDIR)/flow/klaipeda_gbx/trunk_report.tcl \
		RUN_LOG_NAME_STEM=$*_trunks REPORT_STAGE=$*

# stage targets
R14_STAGES = place cts groute route final
.PHONY: synth-1.4 $(foreach stage,$(R14_STAGES),$(stage)-1.4 $(stage)-gbx_port-1.4 $(stage)-klaipeda_gbx-1.4) \
	views-1.4 check-place-1.4

synth-1.4: build/gbx_port_1_4/synth.v build/klaipeda_gbx_1_4/synth.v

r14_slack = grep -h "^worst slack\|^tns" $(1)

place-gbx_port-1.4: $(R14_PORT_RESULTS)/3_place.def $(R14_PORT_LOGS)/3_place_timing.log
	@grep -h "^outline:" $(R14_PORT_LOGS)/2_1_floorplan.log
	@$(call r14_slack,$(R14_PORT_LOGS)/3_place_timing.log)

place-klaipeda_gbx-1.4: $(R14_TOP_RESULTS)/3_place.def $(R14_TOP_LOGS)/3_place_timing.log
	@grep -h "^outline:" $(R14_TOP_LOGS)/2_1_floorplan.log
	@$(call r14_slack,$(R14_TOP_LOGS)/3_place_timing.log)

cts-gbx_port-1.4: $(R14_PORT_RESULTS)/4_cts.odb $(R14_PORT_LOGS)/4_cts_timing.log
	@grep -h "^worst slack\|^tns\|^core_clk\|^hrx_clk\|^htx_clk\|^lrx_clk\|^ltx_clk" $(R14_PORT_LOGS)/4_cts_timing.log

groute-gbx_port-1.4: $(R14_PORT_RESULTS)/5_1_grt.odb $(R14_PORT_LOGS)/5_1_grt_timing.log
	@grep -h "Total.*overflow\|^Total " $(R14_PORT_LOGS)/5_1_grt.log | tail -n 2
	@$(call r14_slack,$(R14_PORT_LOGS)/5_1_grt_timing.log)

route-gbx_port-1.4: $(R14_PORT_RESULTS)/5_route.odb
	@grep -h "Number of violations" $(R14_PORT_LOGS)/5_2_route.log | tail -n 1

final-gbx_port-1.4: $(R14_PORT_RESULTS)/6_final.def $(R14_PORT_LOGS)/6_final_timing.log build/gbx_port_1_4/6_final.png
	@$(call r14_slack,$(R14_PORT_LOGS)/6_final_timing.log)

cts-klaipeda_gbx-1.4: $(R14_TOP_RESULTS)/4_cts.odb $(R14_TOP_LOGS)/4_cts_timing.log $(R14_TOP_LOGS)/4_cts_trunks.log
	@$(call r14_slack,$(R14_TOP_LOGS)/4_cts_timing.log)
	@grep -h $(top_trunk_lines) $(R14_TOP_LOGS)/4_cts_trunks.log

groute-klaipeda_gbx-1.4: $(R14_TOP_RESULTS)/5_1_grt.odb $(R14_TOP_LOGS)/5_1_grt_timing.log \
		$(R14_TOP_LOGS)/5_1_grt_trunks.log
	@grep -h "Total.*overflow\|^Total " $(R14_TOP_LOGS)/5_1_grt.log | tail -n 2
	@$(call r14_slack,$(R14_TOP_LOGS)/5_1_grt_timing.log)
	@grep -h $(top_trunk_lines) $(R14_TOP_LOGS)/5_1_grt_trunks.log

route-klaipeda_gbx-1.4: $(R14_TOP_RESULTS)/5_route.odb
	@grep -h "Number of violations" $(R14_TOP_LOGS)/5_2_route.log | tail -n 1

final-klaipeda_gbx-1.4: $(R14_TOP_RESULTS)/6_final.def $(R14_TOP_LOGS)/6_final_timing.log \
		$(R14_TOP_LOGS)/6_final_trunks.log build/klaipeda_gbx_1_4/6_final.png
	grep -q "^BLOCKAGES" $(R14_TOP_RESULTS)/6_final.def
	@$(call r14_slack,$(R14_TOP_LOGS)/6_final_timing.log)
	@grep -h $(top_trunk_lines) $(R14_TOP_LOGS)/6_final_trunks.log

$(foreach stage,$(R14_STAGES),$(eval $(stage)-1.4: $(stage)-gbx_port-1.4 $(stage)-klaipeda_gbx-1.4))

# hand-off views
R14_PORT_VIEW_FILES = $(call view_files,gbx_port,$(R14_PORT_VIEWS),$(PORT_CORNERS),$(PORT_MODES))
R14_TOP_VIEW_FILES = $(call view_files,klaipeda_gbx,$(R14_TOP_VIEWS),$(TOP_CORNERS),$(TOP_MODES))
$(eval $(call views_level,gbx_port,$(R14_PORT_RESULTS),$(R14_PORT_VIEWS),$(PORT_CORNERS),$(PORT_MODES), \
	flow/release_1_4/gbx_port.mk,r14_make,r12_view_sdc))
$(eval $(call views_level,klaipeda_gbx,$(R14_TOP_RESULTS),$(R14_TOP_VIEWS),$(TOP_CORNERS),$(TOP_MODES), \
	flow/release_1_4/klaipeda_gbx.mk $(R14_PORT_ABSTRACT_FILES),r14_make,r12_view_sdc))

# the top's LEF and DEF against the PLL keep-out of the integration notes
views-1.4: $(R14_PORT_VIEW_FILES) $(R14_TOP_VIEW_FILES)
	python3 tests/check_keepout.py --lef $(R14_TOP_VIEWS)/klaipeda_gbx.lef --def $(R14_TOP_VIEWS)/klaipeda_gbx.def

# the port right after global placement, as in CI
check-place-1.4: $(R14_PORT_RESULTS)/3_place.odb
	$(call r14_make,gbx_port) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_check_place \
		CHECK_PLACE_SDC="$(foreach mode,flow_1_2 func shift,$(CURDIR)/constraints/gbx_port/$(mode).sdc)"
	grep -q "^check_place: gbx_port .* passed$$" $(R14_PORT_LOGS)/3_check_place.log

# the top's timing views against flat timing of both levels, and the
# check's rejection of a fast view with the slow corner's delays
R14_VIEWS_CHECK_OUT = $(CURDIR)/build/checks_release_1_4/views_check
r14_views_check = PYTHONDONTWRITEBYTECODE=1 python3 signoff/checks/views_check.py \
	--port-views $(R14_PORT_VIEWS) --top-views $(R14_TOP_VIEWS) --port-results $(R14_PORT_RESULTS) \
	--top-results $(R14_TOP_RESULTS) --timer $(VIEWS_CHECK_TIMER) --threads $(VIEWS_CHECK_THREADS) \
	--tolerance $(VIEWS_CHECK_TOLERANCE)

.PHONY: check-views-1.4 check-views-reject-1.4 own-checks-1.4

check-views-1.4:
	$(r14_views_check) --out $(R14_VIEWS_CHECK_OUT)

check-views-reject-1.4:
	mkdir -p $(R14_VIEWS_CHECK_OUT)_reject
	sed 's/library (gbx_port_slow)/library (gbx_port_fast)/' $(R14_PORT_VIEWS)/gbx_port_slow.lib \
		> $(R14_VIEWS_CHECK_OUT)_reject/gbx_port_fast.lib
	out=$$($(r14_views_check) --corners FF --port-libs $(R14_VIEWS_CHECK_OUT)_reject \
		--out $(R14_VIEWS_CHECK_OUT)_reject); \
		status=$$?; echo "$$out"; [ $$status -ne 0 ] && echo "$$out" | grep -q "^FAIL views_check "

# the scan exception proof, the spare plan, the latency count and the
# four-state check on release 1.4's netlists, DEFs and RTL
.PHONY: check-scan-exception-1.4 check-spares-1.4 latency-1.4 xcheck-1.4
check-scan-exception-1.4:
	CHECK_VARIANT=release_1_4 python3 signoff/checks/scan_exception.py --level gbx_port; first=$$?; \
		CHECK_VARIANT=release_1_4 python3 signoff/checks/scan_exception.py --level klaipeda_gbx && exit $$first

check-spares-1.4:
	$(MAKE) --no-print-directory check-spares-1.3 SPARES_REPORTS=build/checks_release_1_4 \
		SPARES_PORT_DEF=$(R14_PORT_RESULTS)/6_final.def SPARES_TOP_DEF=$(R14_TOP_RESULTS)/6_final.def \
		SPARES_TOP_LEFS="$(PLATFORM_LEF)/fakeregfile_128x64.lef $(R14_PORT_RESULTS)/gbx_port.lef"

latency-1.4: build/release_1_4/src/applied
	LATENCY_SOURCE=build/release_1_4/src LATENCY_STAGE_OUT=build/latency_stage_1_4 tests/latency_stage/run.sh

xcheck-1.4: build/release_1_4/src/applied
	XCHECK_SOURCE=build/release_1_4/src XCHECK_OUT=build/xcheck_1_4 tests/xcheck/run.sh

# the own checks on release 1.4's databases, then the release's further
# checks, each with a PASS or FAIL line and its log
R14_RELEASE_CHECKS = latency-1.4 xcheck-1.4 equiv-1.4 check-views-1.4 check-views-reject-1.4 \
	check-own-checks-reject check-spares-1.4 check-spares-reject check-scan-exception-1.4 \
	check-scan-exception-reject

own-checks-1.4:
	@mkdir -p build/checks_release_1_4
	@status=0; open=""; \
	$(MAKE) --no-print-directory own-checks > build/checks_release_1_4/own-checks.log 2>&1 || status=1; \
	cat build/checks_release_1_4/own-checks.log; \
	tail -n 1 build/checks_release_1_4/own-checks.log | grep -q "^OWN CHECKS OPEN" && open="own-checks"; \
	for target in $(R14_RELEASE_CHECKS); do \
		log=build/checks_release_1_4/$$target.log; \
		if $(MAKE) --no-print-directory $$target > $$log 2>&1; then \
			echo "PASS $$target"; \
		else \
			echo "FAIL $$target ($$log)"; status=1; \
		fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "RELEASE 1.4 CHECKS FAIL"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "RELEASE 1.4 CHECKS OPEN:$$open"; else echo "RELEASE 1.4 CHECKS PASS"; fi

# the placed port against the floorplan and scan targets, with release 1.0's settings
.PHONY: check-floorplan-1.4 equiv-place-1.4
check-floorplan-1.4: $(R14_PORT_RESULTS)/2_floorplan.def $(R14_PORT_RESULTS)/3_place.def
	python3 tests/check_floorplan.py --config flow/gbx_port/config.mk \
		--floorplan $(R14_PORT_RESULTS)/2_floorplan.def --placed $(R14_PORT_RESULTS)/3_place.def --spare-prefix spare_ \
		$(foreach lef,$(call layout_lefs,gbx_port),--lef $(lef))

# equivalence of the placed port with release 1.4's RTL in function mode
equiv-place-1.4: build/gbx_port_1_4/equiv_place.pass

build/gbx_port_1_4/place.v: $(R14_PORT_RESULTS)/3_place.odb flow/write_netlist.tcl
	mkdir -p $(dir $@)
	$(call r14_make,gbx_port) run RUN_SCRIPT=$(CURDIR)/flow/write_netlist.tcl RUN_LOG_NAME_STEM=3_place_netlist \
		NETLIST_STAGE=3_place NETLIST_FILE=$(CURDIR)/$@
	test -s $@

build/gbx_port_1_4/equiv_place.pass: build/gbx_port_1_4/place.v build/gbx_port_1_4/synth.v $(EQUIV_PLACE_STAMP)
	$(call equivalence,gbx_port,$<,build/gbx_port_1_4/stages,$(PORT_CLOCKS),$(PORT_RESETS),$(@:.pass=), \
		$(R14_PORT_SOURCES) $(addprefix --hold ,$(PORT_FUNCTION_INPUTS)) $(addprefix --drop-output ,$(PORT_SCAN_OUTPUTS)))
	touch $@

# the routed pictures of the release record and the placed cells with the
# spare modules marked, scaled down for the repository
.PHONY: pictures-1.4
pictures-1.4: runs/gbx_port_route_1_4.png runs/klaipeda_gbx_route_1_4.png runs/gbx_port_spares_1_4.png \
	runs/klaipeda_gbx_spares_1_4.png

define r14_spare_picture
build/$(1)_1_4/spares.png: $(call r14_results,$(1))/6_final.def flow/spare_picture.tcl
	mkdir -p $$(dir $$@)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$< PICTURE_FILE=$$@ PICTURE_LEFS="$(call r14_lefs,$(1))" \
		$(PICTURE_EXE) -no_init -exit $(CURDIR)/flow/spare_picture.tcl
endef
$(foreach level,gbx_port klaipeda_gbx,$(eval $(call r14_spare_picture,$(level))))

runs/gbx_port_route_1_4.png: build/gbx_port_1_4/6_final.png
	convert $< -resize 800x800 -strip -colors 64 $@

runs/klaipeda_gbx_route_1_4.png: build/klaipeda_gbx_1_4/6_final.png
	convert $< -resize 400x1200 -strip -colors 64 $@

runs/gbx_port_spares_1_4.png: build/gbx_port_1_4/spares.png
	convert $< -resize 700x700 -strip -colors 64 $@

runs/klaipeda_gbx_spares_1_4.png: build/klaipeda_gbx_1_4/spares.png
	convert $< -resize 400x1200 -strip -colors 64 $@

# release 1.4's model against the committed cases
.PHONY: model-1.4
model-1.4: sources-1.4
	rm -rf build/release_1_4/src/tests
	mkdir -p build/release_1_4/src/tests
	cp -r tests/cases build/release_1_4/src/tests/
	python3 -m pytest -q -p no:cacheprovider build/release_1_4/src/model
