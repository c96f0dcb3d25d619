# Release 1.3: both levels laid out anew from release 1.2's netlists and
# constraints on release 1.0's floorplan, with spare modules placed for
# metal-only changes. Each level's results stand in a flow variant of
# their own.
R13_VARIANT = release_1_3
r13_config = $(CURDIR)/flow/release_1_3/$(1).mk
r13_results = $(CURDIR)/build/$(1)/results/asap7/$(1)/$(R13_VARIANT)
r13_logs = $(CURDIR)/build/$(1)/logs/asap7/$(1)/$(R13_VARIANT)
r13_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(call r13_config,$(1)) \
	WORK_HOME=$(call layout_work,$(1)) \
	FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(OPENROAD_EXE) \
	NUM_CORES=$(LAYOUT_THREADS) \
	DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	MAKE_TRACKS=$(LAYOUT_TRACKS) \
	FLOW_VARIANT=$(R13_VARIANT) \
	-o $(call r13_results,$(1))/1_2_yosys.v \
	-o $(call r13_results,$(1))/1_2_yosys.sdc

R13_PORT_RESULTS = $(call r13_results,gbx_port)
R13_TOP_RESULTS = $(call r13_results,klaipeda_gbx)
R13_PORT_LOGS = $(call r13_logs,gbx_port)
R13_TOP_LOGS = $(call r13_logs,klaipeda_gbx)
R13_PORT_VIEWS = $(CURDIR)/build/gbx_port_1_3/views
R13_TOP_VIEWS = $(CURDIR)/build/klaipeda_gbx_1_3/views

# the scripts that the floorplan and placement read: release 1.0's, the
# level's own of the release and the tool settings
r13_hooks_gbx_port = port_global_place.tcl
r13_hooks_klaipeda_gbx = top_global_place.tcl macro_skew.tcl top_global_route.tcl
r13_scripts = $(call r12_scripts,$(1)) flow/spares.tcl flow/spares_fix.tcl \
	$(addprefix flow/release_1_3/,$(r13_hooks_$(1))) flow/release_1_3/$(1).mk

# $(call r13_level,LEVEL,EXTRA_PREREQUISITES)
# One rule makes each file. The final stage's rule writes the final DEF
# again from the final database, because the stock final stage leaves the
# routing blockages out of the DEF that it writes, and it clears the stream
# writer's dates from the GDS. A separate rule for the DEF ran only where a
# target asked for the DEF, which make signoff did not.
define r13_level
$(call r13_results,$(1))/1_2_yosys.v: build/$(1)_1_2/synth.v
	mkdir -p $$(dir $$@)
	cp $$< $$@

$(call r13_results,$(1))/1_2_yosys.sdc: constraints/$(1)/flow_1_2.sdc
	mkdir -p $$(dir $$@)
	cp $$< $$@

$(call r13_results,$(1))/2_floorplan.odb: $(call r13_results,$(1))/1_2_yosys.v \
		$(call r13_results,$(1))/1_2_yosys.sdc $(call r13_scripts,$(1)) $(2)
	rm -f $(call r13_results,$(1))/1_synth.* $(call r13_results,$(1))/[23456]_*
	$$(call r13_make,$(1)) floorplan

$(call r13_results,$(1))/3_place.odb: $(call r13_results,$(1))/2_floorplan.odb
	rm -f $(call r13_results,$(1))/[3456]_*
	$$(call r13_make,$(1)) place

$(call r13_results,$(1))/2_floorplan.def: $(call r13_results,$(1))/2_floorplan.odb
	$$(call r13_make,$(1)) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=2_floorplan_def \
		ODB_FILE=$$< DEF_FILE=$$@

$(call r13_results,$(1))/3_place.def: $(call r13_results,$(1))/3_place.odb
	$$(call r13_make,$(1)) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=3_place_def \
		ODB_FILE=$$< DEF_FILE=$$@

$(call r13_results,$(1))/4_cts.odb: $(call r13_results,$(1))/3_place.odb flow/wire_rc.tcl flow/cts_timing.tcl
	rm -f $(call r13_results,$(1))/[456]_*
	$$(call r13_make,$(1)) do-cts

$(call r13_results,$(1))/5_1_grt.odb: $(call r13_results,$(1))/4_cts.odb
	rm -f $(call r13_results,$(1))/[56]_*
	$$(call r13_make,$(1)) do-5_1_grt

$(call r13_results,$(1))/5_route.odb: $(call r13_results,$(1))/5_1_grt.odb flow/eco_hold.tcl
	rm -f $(call r13_results,$(1))/5_[23]_* $(call r13_results,$(1))/5_route.* $(call r13_results,$(1))/6_*
	$$(call r13_make,$(1)) do-5_2_route
	$$(call r13_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_2_eco_hold
	$$(call r13_make,$(1)) do-5_3_fillcell do-5_route do-5_route.sdc

$(call r13_results,$(1))/6_final.gds: $(call r13_results,$(1))/5_route.odb flow/gds_dates.py
	rm -f $(call r13_results,$(1))/6_*
	$$(call r13_make,$(1)) do-finish do-gds
	python3 flow/gds_dates.py $(call r13_results,$(1))/6_1_merged.gds $$@
	$$(call r13_make,$(1)) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=6_final_def \
		ODB_FILE=$(call r13_results,$(1))/6_final.odb DEF_FILE=$(call r13_results,$(1))/6_final.def

$(call r13_results,$(1))/6_final.odb $(call r13_results,$(1))/6_final.v $(call r13_results,$(1))/6_final.def: \
	$(call r13_results,$(1))/6_final.gds

$(call r13_logs,$(1))/%_timing.log: $(call r13_results,$(1))/%.odb flow/report_stage.tcl
	$$(call r13_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=$$*_timing \
		REPORT_STAGE=$$*

$(call r13_logs,$(1))/3_place_timing.log: $(call r13_results,$(1))/3_place.odb flow/report_place.tcl
	$$(call r13_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_place_timing

build/$(1)_1_3/%.png: $(call r13_results,$(1))/%.def $(call r13_results,$(1))/6_final.gds
	mkdir -p $$(dir $$@)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$< PICTURE_FILE=$$@ PICTURE_LEFS="$(call r13_lefs,$(1))" \
		$(PICTURE_EXE) -no_init -exit $(CURDIR)/flow/picture.tcl
endef

r13_lefs = $(wordlist 1,3,$(call layout_lefs,$(1))) \
	$(if $(filter klaipeda_gbx,$(1)),$(PLATFORM_LEF)/fakeregfile_128x64.lef $(R13_PORT_RESULTS)/gbx_port.lef)

# the port as the top sees it, one corner a session
R13_PORT_ABSTRACT_FILES = $(addprefix $(R13_PORT_RESULTS)/gbx_port,.lef _slow.lib _typical.lib _fast.lib)

$(R13_PORT_ABSTRACT_FILES) &: $(R13_PORT_RESULTS)/6_final.odb flow/abstract.tcl flow/wire_rc.tcl \
		flow/release_1_3/gbx_port.mk constraints/gbx_port/func.sdc $(SDC_HELPER)
	for corner in slow typical fast; do \
		$(call r13_make,gbx_port) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
			ABSTRACT_SOURCE=6_final CORNERS=$$corner || exit 1; \
	done
	for view in $(R13_PORT_ABSTRACT_FILES); do \
		test -s $$view || { echo "$$view is missing or empty" >&2; exit 1; }; \
	done

$(eval $(call r13_level,gbx_port,))
$(eval $(call r13_level,klaipeda_gbx,$(R13_PORT_ABSTRACT_FILES) $(R13_PORT_RESULTS)/6_final.gds))

# the top's trunk arrivals after each stage
$(R13_TOP_LOGS)/%_trunks.log: $(R13_TOP_RESULTS)/%.odb flow/klaipeda_gbx/trunk_report.tcl \
		flow/klaipeda_gbx/clock_window.tcl
	$(call r13_make,klaipeda_gbx) run RUN_SCRIPT=$(CURDIR)/flow/klaipeda_gbx/trunk_report.tcl \
		RUN_LOG_NAME_STEM=$*_trunks REPORT_STAGE=$*

# stage targets
R13_STAGES = place cts groute route final
.PHONY: synth-1.3 $(foreach stage,$(R13_STAGES),$(stage)-1.3 $(stage)-gbx_port-1.3 $(stage)-klaipeda_gbx-1.3) \
	views-1.3 check-place-1.3

synth-1.3: synth-1.2

r13_slack = grep -h "^worst slack\|^tns" $(1)

place-gbx_port-1.3: $(R13_PORT_RESULTS)/3_place.def $(R13_PORT_LOGS)/3_place_timing.log
	@grep -h "^outline:" $(R13_PORT_LOGS)/2_1_floorplan.log
	@$(call r13_slack,$(R13_PORT_LOGS)/3_place_timing.log)

place-klaipeda_gbx-1.3: $(R13_TOP_RESULTS)/3_place.def $(R13_TOP_LOGS)/3_place_timing.log
	@grep -h "^outline:" $(R13_TOP_LOGS)/2_1_floorplan.log
	@$(call r13_slack,$(R13_TOP_LOGS)/3_place_timing.log)

cts-gbx_port-1.3: $(R13_PORT_RESULTS)/4_cts.odb $(R13_PORT_LOGS)/4_cts_timing.log
	@grep -h "^worst slack\|^tns\|^core_clk\|^hrx_clk\|^htx_clk\|^lrx_clk\|^ltx_clk" $(R13_PORT_LOGS)/4_cts_timing.log

groute-gbx_port-1.3: $(R13_PORT_RESULTS)/5_1_grt.odb $(R13_PORT_LOGS)/5_1_grt_timing.log
	@grep -h "Total.*overflow\|^Total " $(R13_PORT_LOGS)/5_1_grt.log | tail -n 2
	@$(call r13_slack,$(R13_PORT_LOGS)/5_1_grt_timing.log)

route-gbx_port-1.3: $(R13_PORT_RESULTS)/5_route.odb
	@grep -h "Number of violations" $(R13_PORT_LOGS)/5_2_route.log | tail -n 1

final-gbx_port-1.3: $(R13_PORT_RESULTS)/6_final.def $(R13_PORT_LOGS)/6_final_timing.log build/gbx_port_1_3/6_final.png
	@$(call r13_slack,$(R13_PORT_LOGS)/6_final_timing.log)

cts-klaipeda_gbx-1.3: $(R13_TOP_RESULTS)/4_cts.odb $(R13_TOP_LOGS)/4_cts_timing.log $(R13_TOP_LOGS)/4_cts_trunks.log
	@$(call r13_slack,$(R13_TOP_LOGS)/4_cts_timing.log)
	@grep -h $(top_trunk_lines) $(R13_TOP_LOGS)/4_cts_trunks.log

groute-klaipeda_gbx-1.3: $(R13_TOP_RESULTS)/5_1_grt.odb $(R13_TOP_LOGS)/5_1_grt_timing.log \
		$(R13_TOP_LOGS)/5_1_grt_trunks.log
	@grep -h "Total.*overflow\|^Total " $(R13_TOP_LOGS)/5_1_grt.log | tail -n 2
	@$(call r13_slack,$(R13_TOP_LOGS)/5_1_grt_timing.log)
	@grep -h $(top_trunk_lines) $(R13_TOP_LOGS)/5_1_grt_trunks.log

route-klaipeda_gbx-1.3: $(R13_TOP_RESULTS)/5_route.odb
	@grep -h "Number of violations" $(R13_TOP_LOGS)/5_2_route.log | tail -n 1

final-klaipeda_gbx-1.3: $(R13_TOP_RESULTS)/6_final.def $(R13_TOP_LOGS)/6_final_timing.log \
		$(R13_TOP_LOGS)/6_final_trunks.log build/klaipeda_gbx_1_3/6_final.png
	grep -q "^BLOCKAGES" $(R13_TOP_RESULTS)/6_final.def
	@$(call r13_slack,$(R13_TOP_LOGS)/6_final_timing.log)
	@grep -h $(top_trunk_lines) $(R13_TOP_LOGS)/6_final_trunks.log

$(foreach stage,$(R13_STAGES),$(eval $(stage)-1.3: $(stage)-gbx_port-1.3 $(stage)-klaipeda_gbx-1.3))

# hand-off views
R13_PORT_VIEW_FILES = $(call view_files,gbx_port,$(R13_PORT_VIEWS),$(PORT_CORNERS),$(PORT_MODES))
R13_TOP_VIEW_FILES = $(call view_files,klaipeda_gbx,$(R13_TOP_VIEWS),$(TOP_CORNERS),$(TOP_MODES))
$(eval $(call views_level,gbx_port,$(R13_PORT_RESULTS),$(R13_PORT_VIEWS),$(PORT_CORNERS),$(PORT_MODES), \
	flow/release_1_3/gbx_port.mk,r13_make,r12_view_sdc))
$(eval $(call views_level,klaipeda_gbx,$(R13_TOP_RESULTS),$(R13_TOP_VIEWS),$(TOP_CORNERS),$(TOP_MODES), \
	flow/release_1_3/klaipeda_gbx.mk $(R13_PORT_ABSTRACT_FILES),r13_make,r12_view_sdc))

# the top's LEF and DEF against the PLL keep-out of the integration notes
views-1.3: $(R13_PORT_VIEW_FILES) $(R13_TOP_VIEW_FILES)
	python3 tests/check_keepout.py --lef $(R13_TOP_VIEWS)/klaipeda_gbx.lef --def $(R13_TOP_VIEWS)/klaipeda_gbx.def

# the port right after global placement, as in CI
check-place-1.3: $(R13_PORT_RESULTS)/3_place.odb
	$(call r13_make,gbx_port) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_check_place \
		CHECK_PLACE_SDC="$(foreach mode,flow_1_2 func shift,$(CURDIR)/constraints/gbx_port/$(mode).sdc)"
	grep -q "^check_place: gbx_port .* passed$$" $(R13_PORT_LOGS)/3_check_place.log

# the top's timing views against flat timing of both levels, and the
# check's rejection of a fast view with the slow corner's delays
R13_VIEWS_CHECK_OUT = $(CURDIR)/build/checks_release_1_3/views_check
r13_views_check = PYTHONDONTWRITEBYTECODE=1 python3 signoff/checks/views_check.py \
	--port-views $(R13_PORT_VIEWS) --top-views $(R13_TOP_VIEWS) --port-results $(R13_PORT_RESULTS) \
	--top-results $(R13_TOP_RESULTS) --timer $(VIEWS_CHECK_TIMER) --threads $(VIEWS_CHECK_THREADS) \
	--tolerance $(VIEWS_CHECK_TOLERANCE)

.PHONY: check-views-1.3 check-views-reject-1.3 own-checks-1.3

check-views-1.3:
	$(r13_views_check) --out $(R13_VIEWS_CHECK_OUT)

check-views-reject-1.3:
	mkdir -p $(R13_VIEWS_CHECK_OUT)_reject
	sed 's/library (gbx_port_slow)/library (gbx_port_fast)/' $(R13_PORT_VIEWS)/gbx_port_slow.lib \
		> $(R13_VIEWS_CHECK_OUT)_reject/gbx_port_fast.lib
	out=$$($(r13_views_check) --corners FF --port-libs $(R13_VIEWS_CHECK_OUT)_reject \
		--out $(R13_VIEWS_CHECK_OUT)_reject); \
		status=$$?; echo "$$out"; [ $$status -ne 0 ] && echo "$$out" | grep -q "^FAIL views_check "

# release 1.3 has release 1.2's RTL, so its comparisons with release 1.1
# are release 1.2's, run again into folders of their own
.PHONY: check-scan-exception-1.3 fifo-compare-1.3 port-compare-1.3 top-compare-1.3
check-scan-exception-1.3:
	CHECK_VARIANT=release_1_3 python3 signoff/checks/scan_exception.py --level gbx_port; first=$$?; \
		CHECK_VARIANT=release_1_3 python3 signoff/checks/scan_exception.py --level klaipeda_gbx && exit $$first

fifo-compare-1.3:
	$(MAKE) --no-print-directory fifo-compare-1.2 FIFO_COMPARE_1_2_OUT=build/fifo_compare_1_3

port-compare-1.3:
	$(MAKE) --no-print-directory port-compare-1.2 PORT_COMPARE_1_2_OUT=build/port_compare_1_3

top-compare-1.3:
	$(MAKE) --no-print-directory top-compare-1.2 TOP_COMPARE_1_2_OUT=build/top_compare_1_3

# the own checks on release 1.3's databases, then the release's further
# checks, each with a PASS, OPEN or FAIL line and its log
R13_RELEASE_CHECKS = latency-1.2 xcheck-1.2 check-views-1.3 check-views-reject-1.3 check-own-checks-reject \
	check-spares-1.3 check-spares-reject check-scan-exception-1.3 check-scan-exception-reject \
	fifo-compare-1.3 fifo-compare-reject-1.2 port-compare-1.3 port-compare-reject-1.2 top-compare-1.3 \
	top-compare-reject-1.2 rehearsal-1.3 rehearsal-1.3-reject

# The port comparison's known difference is a listed miss (signoff/pending,
# port_compare): it reads OPEN while every difference is dsk_wr_data with
# its valid low, and FAIL on any other.
r13_listed_miss = grep -q "^PORT COMPARE FAIL: [0-9]* differences, 0 unknowns, 0 coverage misses$$" $(1) && \
	grep "^port_compare: differences " $(1) | grep -qv "x dsk_wr_data_[01] with dsk_wr_valid_[01] 0" && exit 1; \
	grep -q "^port_compare: differences [0-9]* x dsk_wr_data_[01] with dsk_wr_valid_[01] 0" $(1)

own-checks-1.3:
	@mkdir -p build/checks_release_1_3
	@status=0; open=""; \
	$(MAKE) --no-print-directory own-checks > build/checks_release_1_3/own-checks.log 2>&1 || status=1; \
	cat build/checks_release_1_3/own-checks.log; \
	tail -n 1 build/checks_release_1_3/own-checks.log | grep -q "^OWN CHECKS OPEN" && open="own-checks"; \
	for target in $(R13_RELEASE_CHECKS); do \
		log=build/checks_release_1_3/$$target.log; \
		if $(MAKE) --no-print-directory $$target > $$log 2>&1; then \
			echo "PASS $$target"; \
		elif [ $$target = port-compare-1.3 ] && ( $(call r13_listed_miss,$$log) ); then \
			echo "OPEN $$target $$(grep -o "^PORT COMPARE FAIL: [0-9]* differences" $$log | cut -d' ' -f4) differences, each on dsk_wr_data with its valid low (signoff/pending)"; \
			open="$$open $$target"; \
		else \
			echo "FAIL $$target ($$log)"; status=1; \
		fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "RELEASE 1.3 CHECKS FAIL"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "RELEASE 1.3 CHECKS OPEN:$$open"; else echo "RELEASE 1.3 CHECKS PASS"; fi

# the placed port against the floorplan and scan targets, with release 1.0's settings
.PHONY: check-floorplan-1.3 equiv-place-1.3
check-floorplan-1.3: $(R13_PORT_RESULTS)/2_floorplan.def $(R13_PORT_RESULTS)/3_place.def
	python3 tests/check_floorplan.py --config flow/gbx_port/config.mk \
		--floorplan $(R13_PORT_RESULTS)/2_floorplan.def --placed $(R13_PORT_RESULTS)/3_place.def --spare-prefix spare_ \
		$(foreach lef,$(call layout_lefs,gbx_port),--lef $(lef))

# equivalence of the placed port with release 1.2's RTL in function mode
equiv-place-1.3: build/gbx_port_1_3/equiv_place.pass

build/gbx_port_1_3/place.v: $(R13_PORT_RESULTS)/3_place.odb flow/write_netlist.tcl
	mkdir -p $(dir $@)
	$(call r13_make,gbx_port) run RUN_SCRIPT=$(CURDIR)/flow/write_netlist.tcl RUN_LOG_NAME_STEM=3_place_netlist \
		NETLIST_STAGE=3_place NETLIST_FILE=$(CURDIR)/$@
	test -s $@

build/gbx_port_1_3/equiv_place.pass: build/gbx_port_1_3/place.v build/gbx_port_1_2/synth.v $(EQUIV_PLACE_STAMP)
	$(call equivalence,gbx_port,$<,build/gbx_port_1_2/stages,$(PORT_CLOCKS),$(PORT_RESETS),$(@:.pass=), \
		$(R12_PORT_SOURCES) $(addprefix --hold ,$(PORT_FUNCTION_INPUTS)) $(addprefix --drop-output ,$(PORT_SCAN_OUTPUTS)))
	touch $@

# the routed pictures of the release record and the placed cells with the
# spare modules marked, scaled down for the repository
.PHONY: pictures-1.3
pictures-1.3: runs/gbx_port_route_1_3.png runs/klaipeda_gbx_route_1_3.png runs/gbx_port_spares_1_3.png \
	runs/klaipeda_gbx_spares_1_3.png

define r13_spare_picture
build/$(1)_1_3/spares.png: $(call r13_results,$(1))/6_final.def flow/spare_picture.tcl
	mkdir -p $$(dir $$@)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$< PICTURE_FILE=$$@ PICTURE_LEFS="$(call r13_lefs,$(1))" \
		$(PICTURE_EXE) -no_init -exit $(CURDIR)/flow/spare_picture.tcl
endef
$(foreach level,gbx_port klaipeda_gbx,$(eval $(call r13_spare_picture,$(level))))

runs/gbx_port_route_1_3.png: build/gbx_port_1_3/6_final.png
	convert $< -resize 800x800 -strip -colors 64 $@

runs/klaipeda_gbx_route_1_3.png: build/klaipeda_gbx_1_3/6_final.png
	convert $< -resize 400x1200 -strip -colors 64 $@

runs/gbx_port_spares_1_3.png: build/gbx_port_1_3/spares.png
	convert $< -resize 700x700 -strip -colors 64 $@

runs/klaipeda_gbx_spares_1_3.png: build/klaipeda_gbx_1_3/spares.png
	convert $< -resize 400x1200 -strip -colors 64 $@
