# A metal-only change rehearsed on release 1.3's routed port, in a flow
# variant of its own. The release's results are only read.
REHEARSAL_VARIANT = rehearsal_1_3
REHEARSAL_START ?= $(R13_PORT_RESULTS)
REHEARSAL_WORK ?= $(call layout_work,gbx_port)
REHEARSAL_RESULTS = $(REHEARSAL_WORK)/results/asap7/gbx_port/$(REHEARSAL_VARIANT)
REHEARSAL_LOGS = $(REHEARSAL_WORK)/logs/asap7/gbx_port/$(REHEARSAL_VARIANT)
REHEARSAL_SIGNOFF = build/signoff/gbx_port_1_3_rehearsal

# the spare module near the core's middle, and the slack (ps) and fanout
# that the net it takes must keep within
REHEARSAL_SPARE = spare_14
REHEARSAL_MIN_SLACK = 100
REHEARSAL_MAX_LOADS = 4

# $(call rehearsal_make,VARIANT)
rehearsal_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(call r13_config,gbx_port) \
	WORK_HOME=$(REHEARSAL_WORK) \
	FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(OPENROAD_EXE) \
	NUM_CORES=$(LAYOUT_THREADS) \
	DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	MAKE_TRACKS=$(LAYOUT_TRACKS) \
	FLOW_VARIANT=$(1)

.PHONY: rehearsal-1.3 rehearsal-1.3-reject

$(REHEARSAL_RESULTS)/6_1_fill.odb: $(REHEARSAL_START)/6_final.odb $(REHEARSAL_START)/6_final.sdc \
		flow/rehearsal_1_3.tcl
	rm -rf $(REHEARSAL_RESULTS) $(REHEARSAL_LOGS)
	mkdir -p $(REHEARSAL_RESULTS)
	cp $(REHEARSAL_START)/6_final.odb $(REHEARSAL_RESULTS)/5_rehearsal_start.odb
	cp $(REHEARSAL_START)/6_final.sdc $(REHEARSAL_RESULTS)/5_rehearsal_start.sdc
	$(call rehearsal_make,$(REHEARSAL_VARIANT)) run RUN_SCRIPT=$(CURDIR)/flow/rehearsal_1_3.tcl RUN_LOG_NAME_STEM=5_rehearsal \
		REHEARSAL_SPARE=$(REHEARSAL_SPARE) REHEARSAL_MIN_SLACK=$(REHEARSAL_MIN_SLACK) \
		REHEARSAL_MAX_LOADS=$(REHEARSAL_MAX_LOADS)
	cp $(REHEARSAL_RESULTS)/5_rehearsal_start.sdc $(REHEARSAL_RESULTS)/5_route.sdc
	cp $(REHEARSAL_RESULTS)/5_rehearsal_start.sdc $(REHEARSAL_RESULTS)/6_1_fill.sdc

# the stock final stage, then the DEF again with the routing blockages
$(REHEARSAL_RESULTS)/6_final.gds: $(REHEARSAL_RESULTS)/6_1_fill.odb flow/gds_dates.py
	rm -f $(REHEARSAL_RESULTS)/6_final.* $(REHEARSAL_RESULTS)/6_1_merged.gds
	$(call rehearsal_make,$(REHEARSAL_VARIANT)) do-6_final.sdc do-6_report do-gds
	python3 flow/gds_dates.py $(REHEARSAL_RESULTS)/6_1_merged.gds $@
	$(call rehearsal_make,$(REHEARSAL_VARIANT)) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=6_final_def \
		ODB_FILE=$(REHEARSAL_RESULTS)/6_final.odb DEF_FILE=$(REHEARSAL_RESULTS)/6_final.def

$(REHEARSAL_RESULTS)/6_final.def $(REHEARSAL_RESULTS)/6_final.odb: $(REHEARSAL_RESULTS)/6_final.gds

rehearsal-1.3: $(REHEARSAL_RESULTS)/6_final.def $(REHEARSAL_START)/6_final.def
	@grep -h "^rehearsal:" $(REHEARSAL_LOGS)/5_rehearsal.log
	signoff run signoff/gbx_port_1_3_rehearsal.toml -D release=$(REHEARSAL_START) -D rehearsal=$(REHEARSAL_RESULTS) \
		--only frozen,equiv,structure --out $(REHEARSAL_SIGNOFF)

# The stage must refuse a spare pair that is in use, as it is in the
# rehearsal's own result.
REHEARSAL_REJECT = $(REHEARSAL_VARIANT)_reject
REHEARSAL_REJECT_RESULTS = $(REHEARSAL_WORK)/results/asap7/gbx_port/$(REHEARSAL_REJECT)
REHEARSAL_REJECT_LOG = $(REHEARSAL_WORK)/logs/asap7/gbx_port/$(REHEARSAL_REJECT)/5_rehearsal.log

rehearsal-1.3-reject: $(REHEARSAL_RESULTS)/6_final.odb
	rm -rf $(REHEARSAL_REJECT_RESULTS) $(dir $(REHEARSAL_REJECT_LOG))
	mkdir -p $(REHEARSAL_REJECT_RESULTS)
	cp $(REHEARSAL_RESULTS)/6_final.odb $(REHEARSAL_REJECT_RESULTS)/5_rehearsal_start.odb
	cp $(REHEARSAL_RESULTS)/6_final.sdc $(REHEARSAL_REJECT_RESULTS)/5_rehearsal_start.sdc
	! $(call rehearsal_make,$(REHEARSAL_REJECT)) run RUN_SCRIPT=$(CURDIR)/flow/rehearsal_1_3.tcl \
		RUN_LOG_NAME_STEM=5_rehearsal REHEARSAL_SPARE=$(REHEARSAL_SPARE) \
		REHEARSAL_MIN_SLACK=$(REHEARSAL_MIN_SLACK) REHEARSAL_MAX_LOADS=$(REHEARSAL_MAX_LOADS) > /dev/null 2>&1
	grep "FLW-0973" $(REHEARSAL_REJECT_LOG)
