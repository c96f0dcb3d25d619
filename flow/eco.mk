# Release 1.1: a functional ECO of the released port, and the top with
# four copies of the changed port. Each level's results stand in a flow
# variant of their own beside release 1.0's, which stay the ECO's start.
ECO_VARIANT = eco_1_1
eco_make = $(subst flow/$(1)/config.mk,eco/$(1).mk,$(call layout_make,$(1))) FLOW_VARIANT=$(ECO_VARIANT)
eco_results = $(CURDIR)/build/$(1)/results/asap7/$(1)/$(ECO_VARIANT)

PORT_ECO_RESULTS = $(call eco_results,gbx_port)
TOP_ECO_RESULTS = $(call eco_results,klaipeda_gbx)
PORT_ECO_VIEWS = $(CURDIR)/build/gbx_port_1_1/views
TOP_ECO_VIEWS = $(CURDIR)/build/klaipeda_gbx_1_1/views

.PHONY: eco-gbx_port eco-klaipeda_gbx eco views-1.1

# the patched registers' cones, from the patched netlist
build/gbx_port_1_1/eco_cones.tcl: build/gbx_port_1_1/synth.v $(PORT_RESULTS)/6_final.v eco/cone_patch.py
	python3 eco/cone_patch.py --patched build/gbx_port_1_1/synth.v --routed $(PORT_RESULTS)/6_final.v \
		$(foreach lef,$(wordlist 2,3,$(call layout_lefs,gbx_port)),--lef $(lef)) --prefix eco_1_1 --out $@

# the port: the ECO on the released routed database, then the final stage
$(PORT_ECO_RESULTS)/6_1_fill.odb: $(PORT_RESULTS)/6_final.odb build/gbx_port_1_1/eco_cones.tcl eco/gbx_port.tcl \
		eco/gbx_port.mk
	rm -rf $(PORT_ECO_RESULTS)
	mkdir -p $(PORT_ECO_RESULTS)
	cp $(PORT_RESULTS)/6_final.odb $(PORT_ECO_RESULTS)/5_eco_start.odb
	cp $(PORT_RESULTS)/6_final.sdc $(PORT_ECO_RESULTS)/5_eco_start.sdc
	$(call eco_make,gbx_port) run RUN_SCRIPT=$(CURDIR)/eco/gbx_port.tcl RUN_LOG_NAME_STEM=5_eco_1_1 \
		ECO_CONES=$(CURDIR)/build/gbx_port_1_1/eco_cones.tcl
	cp $(PORT_ECO_RESULTS)/5_eco_start.sdc $(PORT_ECO_RESULTS)/5_route.sdc
	cp $(PORT_ECO_RESULTS)/5_eco_start.sdc $(PORT_ECO_RESULTS)/6_1_fill.sdc

$(PORT_ECO_RESULTS)/6_final.gds: $(PORT_ECO_RESULTS)/6_1_fill.odb flow/gds_dates.py
	rm -f $(PORT_ECO_RESULTS)/6_final.* $(PORT_ECO_RESULTS)/6_1_merged.gds
	$(call eco_make,gbx_port) do-6_final.sdc do-6_report do-gds
	python3 flow/gds_dates.py $(PORT_ECO_RESULTS)/6_1_merged.gds $@

$(PORT_ECO_RESULTS)/6_final.def $(PORT_ECO_RESULTS)/6_final.odb $(PORT_ECO_RESULTS)/6_final.v: \
	$(PORT_ECO_RESULTS)/6_final.gds

# the changed port with the ECO's cells highlighted
build/gbx_port_1_1/eco.png: $(PORT_ECO_RESULTS)/6_final.def $(PORT_RESULTS)/6_final.def flow/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_START_DEF=$(PORT_RESULTS)/6_final.def PICTURE_FILE=$@ \
		PICTURE_LEFS="$(call layout_lefs,gbx_port)" $(PICTURE_EXE) -no_init -exit $(CURDIR)/flow/eco_picture.tcl

eco-gbx_port: $(PORT_ECO_RESULTS)/6_final.gds build/gbx_port_1_1/eco.png
	@grep -h "^eco:" $(call layout_logs,gbx_port)/../$(ECO_VARIANT)/5_eco_1_1.log

# The changed port as the top sees it, one corner a session as for release 1.0
PORT_ECO_ABSTRACT_FILES = $(addprefix $(PORT_ECO_RESULTS)/gbx_port,.lef _slow.lib _typical.lib _fast.lib)

$(PORT_ECO_ABSTRACT_FILES) &: $(PORT_ECO_RESULTS)/6_final.odb flow/abstract.tcl flow/wire_rc.tcl eco/gbx_port.mk \
		constraints/gbx_port/func.sdc $(SDC_HELPER)
	for corner in slow typical fast; do \
		$(call eco_make,gbx_port) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
			ABSTRACT_SOURCE=6_final CORNERS=$$corner || exit 1; \
	done
	for view in $(PORT_ECO_ABSTRACT_FILES); do \
		test -s $$view || { echo "$$view is missing or empty" >&2; exit 1; }; \
	done

# The top keeps its released database: netlist, placement, clock tree and
# wires. Its final stage is run again against the changed port's views,
# which gives the timing with them and a GDS that merges the changed port.
# The stock final stage takes the routing blockages out of its DEF, so the
# DEF is written again from the database, which holds the keep-out's.
$(TOP_ECO_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/6_final.odb eco/klaipeda_gbx.mk
	rm -rf $(TOP_ECO_RESULTS)
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $@
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_1_fill.odb $(PORT_ECO_ABSTRACT_FILES) $(PORT_ECO_RESULTS)/6_final.gds \
		flow/gds_dates.py
	rm -f $(TOP_ECO_RESULTS)/6_final.* $(TOP_ECO_RESULTS)/6_1_merged.gds
	$(call eco_make,klaipeda_gbx) do-6_final.sdc do-6_report do-gds
	python3 flow/gds_dates.py $(TOP_ECO_RESULTS)/6_1_merged.gds $@
	$(call eco_make,klaipeda_gbx) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=6_final_def \
		ODB_FILE=$(TOP_ECO_RESULTS)/6_final.odb DEF_FILE=$(TOP_ECO_RESULTS)/6_final.def
	grep -q "^BLOCKAGES" $(TOP_ECO_RESULTS)/6_final.def

$(TOP_ECO_RESULTS)/6_final.def $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.v: \
	$(TOP_ECO_RESULTS)/6_final.gds

eco-klaipeda_gbx: $(TOP_ECO_RESULTS)/6_final.gds

eco: eco-gbx_port eco-klaipeda_gbx

# hand-off views of release 1.1
PORT_ECO_VIEW_FILES = $(call view_files,gbx_port,$(PORT_ECO_VIEWS),$(PORT_CORNERS),$(PORT_MODES))
TOP_ECO_VIEW_FILES = $(call view_files,klaipeda_gbx,$(TOP_ECO_VIEWS),$(TOP_CORNERS),$(TOP_MODES))
$(eval $(call views_level,gbx_port,$(PORT_ECO_RESULTS),$(PORT_ECO_VIEWS),$(PORT_CORNERS),$(PORT_MODES), \
	eco/gbx_port.mk,eco_make))
$(eval $(call views_level,klaipeda_gbx,$(TOP_ECO_RESULTS),$(TOP_ECO_VIEWS),$(TOP_CORNERS),$(TOP_MODES), \
	eco/klaipeda_gbx.mk $(PORT_ECO_ABSTRACT_FILES),eco_make))

# the top's LEF and DEF against the PLL keep-out of the integration notes
views-1.1: $(PORT_ECO_VIEW_FILES) $(TOP_ECO_VIEW_FILES)
	python3 tests/check_keepout.py --lef $(TOP_ECO_VIEWS)/klaipeda_gbx.lef --def $(TOP_ECO_VIEWS)/klaipeda_gbx.def

# equivalence of the ECO's final netlist with the patched RTL in function mode
.PHONY: equiv-1.1
equiv-1.1: build/gbx_port_1_1/equiv_eco.pass

build/gbx_port_1_1/equiv_eco.pass: $(PORT_ECO_RESULTS)/6_final.v build/gbx_port_1_1/synth.v $(EQUIV_PLACE_STAMP)
	$(call equivalence,gbx_port,$<,build/gbx_port_1_1/stages,$(PORT_CLOCKS),$(PORT_RESETS),$(@:.pass=), \
		$(ECO_PORT_SOURCES) $(addprefix --hold ,$(PORT_FUNCTION_INPUTS)) $(addprefix --drop-output ,$(PORT_SCAN_OUTPUTS)))
	touch $@
