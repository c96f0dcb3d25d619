FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk
include tools/router.mk

# a file keeps its last build's date while its content is unchanged
_ := $(shell python3 flow/source_dates.py build/.source_dates)

.PHONY: all synth equiv early bench place route signoff views
.DELETE_ON_ERROR:

all: synth

# sources, packages first
packages_first = $(filter %_pkg.sv,$(1)) $(filter-out %_pkg.sv,$(1))
PORT_SOURCES := $(call packages_first,$(sort $(wildcard rtl/common/*.sv rtl/port/*.sv)))
TOP_SOURCES := $(call packages_first,$(sort $(wildcard rtl/common/*.sv rtl/port/*.sv rtl/top/*.sv)))

PORT_CLOCKS := core_clk hrx_clk_0 hrx_clk_1 htx_clk lrx_clk ltx_clk scan_clk
PORT_RESETS := core_rst_n hrx_rst_n_0 hrx_rst_n_1 htx_rst_n lrx_rst_n ltx_rst_n

# A stage's stamp holds a hash of its input files and settings, and is rewritten only when that hash
# changes, so a stage is redone when its inputs' content changes and never for a new date alone.
# $(call content_stamp,STAMP,FILES,SETTINGS)
content_stamp = $(shell mkdir -p $$(realpath -m $(dir $(1))) && \
	{ echo '$(strip $(3))'; sha256sum $(2); } | sha256sum > $(1).new && \
	{ cmp -s $(1).new $(1) && rm -f $(1).new || mv $(1).new $(1); })$(1)

# synthesis
synth: build/gbx_port/synth.v build/klaipeda_gbx/synth.v

TOP_BLACKBOXES := gbx_port
TOP_MACROS := fakeregfile_128x64

PORT_SYNTH_STAMP := $(call content_stamp,build/gbx_port/synth.stamp, \
	$(PORT_SOURCES) constraints/gbx_port/func.sdc tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION))
TOP_SYNTH_STAMP := $(call content_stamp,build/klaipeda_gbx/synth.stamp, \
	$(TOP_SOURCES) constraints/klaipeda_gbx/func.sdc tools/synth.tcl tools/tools.mk, \
	$(SYNTH_VERSION) $(TOP_BLACKBOXES) $(TOP_MACROS))

build/gbx_port/synth.v: $(PORT_SYNTH_STAMP)
	$(call synthesize,gbx_port,build/gbx_port,constraints/gbx_port/func.sdc,,,$(PORT_SOURCES))
	@sed -n '2,4p' build/gbx_port/results.txt

build/klaipeda_gbx/synth.v: $(TOP_SYNTH_STAMP)
	$(call synthesize,klaipeda_gbx,build/klaipeda_gbx,constraints/klaipeda_gbx/func.sdc,$(TOP_BLACKBOXES),$(TOP_MACROS),$(TOP_SOURCES))
	@sed -n '2,4p' build/klaipeda_gbx/results.txt

# equivalence of the partition's netlist with its RTL
equiv: build/gbx_port/equiv.pass

EQUIV_STAMP := $(call content_stamp,build/gbx_port/equiv.stamp,tools/equiv.sh,$(EQUIV_VERSION) $(PORT_CLOCKS) $(PORT_RESETS))

build/gbx_port/equiv.pass: build/gbx_port/synth.v $(EQUIV_STAMP)
	$(call equivalence,gbx_port,build/gbx_port/synth.v,build/gbx_port/stages,$(PORT_CLOCKS),$(PORT_RESETS),build/gbx_port/equiv,$(PORT_SOURCES))
	touch $@

# equivalence of the placed partition with its RTL in function mode
# The chains end on the scan outputs, which the RTL ties low, so those outputs are left out of the proof.
.PHONY: equiv-place
equiv-place: build/gbx_port/equiv_place.pass

PORT_FUNCTION_INPUTS := scan_en=0 test_mode=0
PORT_SCAN_OUTPUTS := scan_out
EQUIV_PLACE_STAMP := $(call content_stamp,build/gbx_port/equiv_place.stamp,tools/equiv.sh, \
	$(EQUIV_VERSION) $(PORT_CLOCKS) $(PORT_RESETS) $(PORT_FUNCTION_INPUTS) $(PORT_SCAN_OUTPUTS))

build/gbx_port/place.v: $(CURDIR)/build/gbx_port/results/asap7/gbx_port/base/3_place.odb flow/write_netlist.tcl
	$(call layout_make,gbx_port) run RUN_SCRIPT=$(CURDIR)/flow/write_netlist.tcl RUN_LOG_NAME_STEM=3_place_netlist \
		NETLIST_STAGE=3_place NETLIST_FILE=$(CURDIR)/$@
	test -s $@

build/gbx_port/equiv_place.pass: build/gbx_port/place.v $(EQUIV_PLACE_STAMP)
	$(call equivalence,gbx_port,$<,build/gbx_port/stages,$(PORT_CLOCKS),$(PORT_RESETS),$(@:.pass=),$(PORT_SOURCES) \
		$(addprefix --hold ,$(PORT_FUNCTION_INPUTS)) $(addprefix --drop-output ,$(PORT_SCAN_OUTPUTS)))
	touch $@

# constraints against the specification's limits, on the synthesized netlists
# the partition has no views before its layout, so the top's early run leaves them out
early: synth
	signoff run signoff/gbx_port.toml --early build/gbx_port/synth.v --out build/syn/early_gbx_port
	signoff run signoff/klaipeda_gbx.toml --early build/klaipeda_gbx/synth.v -D port_views= --out build/syn/early_klaipeda_gbx

# the testbench on the RTL
bench:
	signoff run signoff/gbx_port.toml --only lock,design,bench --out build/bench/gbx_port
	signoff run signoff/klaipeda_gbx.toml --only lock,design,bench --out build/bench/klaipeda_gbx

# Release 1.1 changes the released design by ECO. The released sources stay as they are, and the
# patches of eco/ are applied to a copy of them, which the release's synthesis, bench and sign-off read.
.PHONY: eco-sources
ECO_PATCHES := eco/10_tests.patch eco/20_rtl.patch eco/30_model.patch eco/40_bench.patch
ECO_BASE_SOURCES := $(sort $(wildcard rtl/*/*.sv tb/*.sv model/*.py))
ECO_SOURCES_STAMP := $(call content_stamp,build/eco/sources.stamp,$(ECO_PATCHES) $(ECO_BASE_SOURCES),)

build/eco/src/applied: $(ECO_SOURCES_STAMP)
	rm -rf build/eco/src
	mkdir -p build/eco/src
	cp -r rtl tb model build/eco/src/
	rm -rf build/eco/src/model/__pycache__
	for patch in $(ECO_PATCHES); do patch -p1 -s -d build/eco/src < $$patch || exit 1; done
	touch $@

eco-sources: build/eco/src/applied

# the patched port's synthesis, the start of its functional ECO
ECO_PORT_SOURCES := $(addprefix build/eco/src/,$(PORT_SOURCES))
# Only the RTL patch counts here, so that a change of the tests leaves the ECO's netlist and layout alone.
ECO_RTL_PATCHES := eco/20_rtl.patch
ECO_PORT_SYNTH_STAMP := $(call content_stamp,build/gbx_port_1_1/synth.stamp, \
	$(PORT_SOURCES) $(ECO_RTL_PATCHES) constraints/gbx_port/func.sdc tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION))

build/gbx_port_1_1/synth.v: $(ECO_PORT_SYNTH_STAMP) | build/eco/src/applied
	$(call synthesize,gbx_port,build/gbx_port_1_1,constraints/gbx_port/func.sdc,,,$(ECO_PORT_SOURCES))
	@sed -n '2,4p' build/gbx_port_1_1/results.txt

# Release 1.2 is release 1.1's RTL, bench and model with the patches of release_1_2/ applied after
# those of eco/, synthesized and laid out anew.
.PHONY: sources-1.2
R12_PATCHES := $(ECO_PATCHES) $(sort $(wildcard release_1_2/*.patch))
R12_SOURCES_STAMP := $(call content_stamp,build/release_1_2/sources.stamp,$(R12_PATCHES) $(ECO_BASE_SOURCES),)

build/release_1_2/src/applied: $(R12_SOURCES_STAMP)
	rm -rf build/release_1_2/src
	mkdir -p build/release_1_2/src
	cp -r rtl tb model build/release_1_2/src/
	rm -rf build/release_1_2/src/model/__pycache__
	for patch in $(R12_PATCHES); do patch -p1 -s -d build/release_1_2/src < $$patch || exit 1; done
	touch $@

sources-1.2: build/release_1_2/src/applied

# Synthesis reads the sources that the RTL patches give, so a change of the tests leaves the netlists alone.
R12_RTL_PATCHES := $(ECO_RTL_PATCHES) $(sort $(wildcard release_1_2/*_rtl.patch))
R12_RTL_FILES = $(shell cd build/release_1_2/src 2>/dev/null && ls rtl/*/*.sv)
R12_PORT_SOURCES = $(addprefix build/release_1_2/src/,$(call packages_first,$(sort $(filter rtl/common/% rtl/port/%,$(R12_RTL_FILES)))))
R12_TOP_SOURCES = $(addprefix build/release_1_2/src/,$(call packages_first,$(sort $(filter rtl/common/% rtl/port/% rtl/top/%,$(R12_RTL_FILES)))))
R12_PORT_SYNTH_STAMP := $(call content_stamp,build/gbx_port_1_2/synth.stamp, \
	$(PORT_SOURCES) $(R12_RTL_PATCHES) constraints/gbx_port/func.sdc tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION))
R12_TOP_SYNTH_STAMP := $(call content_stamp,build/klaipeda_gbx_1_2/synth.stamp, \
	$(TOP_SOURCES) $(R12_RTL_PATCHES) constraints/klaipeda_gbx/func.sdc tools/synth.tcl tools/tools.mk, \
	$(SYNTH_VERSION) $(TOP_BLACKBOXES) $(TOP_MACROS))

build/gbx_port_1_2/synth.v: $(R12_PORT_SYNTH_STAMP) | build/release_1_2/src/applied
	$(call synthesize,gbx_port,build/gbx_port_1_2,constraints/gbx_port/func.sdc,,,$(R12_PORT_SOURCES))
	@sed -n '2,4p' build/gbx_port_1_2/results.txt

build/klaipeda_gbx_1_2/synth.v: $(R12_TOP_SYNTH_STAMP) | build/release_1_2/src/applied
	$(call synthesize,klaipeda_gbx,build/klaipeda_gbx_1_2,constraints/klaipeda_gbx/func.sdc,$(TOP_BLACKBOXES),$(TOP_MACROS),$(R12_TOP_SOURCES))
	@sed -n '2,4p' build/klaipeda_gbx_1_2/results.txt

# equivalence of release 1.2's synthesized port with its RTL
.PHONY: equiv-1.2
equiv-1.2: build/gbx_port_1_2/equiv.pass

build/gbx_port_1_2/equiv.pass: build/gbx_port_1_2/synth.v $(EQUIV_STAMP)
	$(call equivalence,gbx_port,build/gbx_port_1_2/synth.v,build/gbx_port_1_2/stages,$(PORT_CLOCKS),$(PORT_RESETS),build/gbx_port_1_2/equiv,$(R12_PORT_SOURCES))
	touch $@

# layout, views and sign-off
ifneq ($(wildcard flow/layout.mk),)
include flow/layout.mk
include flow/views_check.mk
include flow/eco.mk
include flow/release_1_2.mk
include flow/release_1_3.mk
include flow/release_1_4.mk
include flow/rehearsal.mk
include flow/power_compare.mk
else
place route signoff views:
	@echo "flow/layout.mk is missing, so the layout stages can't run" >&2
	@exit 1
endif

# reference model
.PHONY: model
model:
	python3 -m pytest -q -p no:cacheprovider model

# the patched model of release 1.1. its generator test compares with the committed cases, so the copy
# takes them from tests/
.PHONY: model-1.1
model-1.1: eco-sources
	rm -rf build/eco/src/tests
	mkdir -p build/eco/src/tests
	cp -r tests/cases build/eco/src/tests/
	python3 -m pytest -q -p no:cacheprovider build/eco/src/model

# release 1.2's model, which is release 1.1's, against the committed cases
.PHONY: model-1.2
model-1.2: sources-1.2
	rm -rf build/release_1_2/src/tests
	mkdir -p build/release_1_2/src/tests
	cp -r tests/cases build/release_1_2/src/tests/
	python3 -m pytest -q -p no:cacheprovider build/release_1_2/src/model

# latency in core cycles on every test, and the check failing on a copy with four more stages
.PHONY: latency
latency:
	tests/latency_stage/run.sh

# four-state check of the control outputs after reset
.PHONY: xcheck
xcheck:
	tests/xcheck/run.sh

# release 1.2's hrx and lrx FIFOs beside release 1.1's on one random stimulus, every read-side output
# compared each core cycle, and the comparison failing on a copy whose lrx entries take the rising edge
.PHONY: fifo-compare-1.2 fifo-compare-reject-1.2
FIFO_COMPARE_1_2_OUT ?= build/fifo_compare_1_2

fifo-compare-1.2: build/eco/src/applied build/release_1_2/src/applied
	FIFO_COMPARE_OUT=$(FIFO_COMPARE_1_2_OUT) tests/fifo_compare/run.sh

fifo-compare-reject-1.2: build/eco/src/applied build/release_1_2/src/applied
	out=$$(FIFO_COMPARE_BREAK=lrx_rising FIFO_COMPARE_OUT=$(FIFO_COMPARE_1_2_OUT)_reject tests/fifo_compare/run.sh); \
		status=$$?; echo "$$out"; [ $$status -ne 0 ] && echo "$$out" | grep -q "^FIFO COMPARE FAIL" && \
		echo "$$out" | grep -q "^fifo_compare: lrx rd_data differs "

# release 1.2's whole gbx_port beside release 1.1's on one random stimulus with traffic that locks, every
# output compared each core cycle and at each edge of its SerDes clock, and the comparison failing on copies
# whose lrx entries take the rising edge, whose hrx entries hold a stuck bit or an unknown bit
.PHONY: port-compare-1.2 port-compare-reject-1.2
PORT_COMPARE_1_2_OUT ?= build/port_compare_1_2

port-compare-1.2: build/eco/src/applied build/release_1_2/src/applied
	PORT_COMPARE_OUT=$(PORT_COMPARE_1_2_OUT) tests/port_compare/run.sh

# a broken copy must fail with a difference that only its break gives
port_compare_reject = out=$$(PORT_COMPARE_BREAK=$(1) PORT_COMPARE_OUT=$(PORT_COMPARE_1_2_OUT)_reject_$(1) \
	tests/port_compare/run.sh +episodes=60); status=$$?; echo "$$out"; [ $$status -ne 0 ] && \
	echo "$$out" | grep -q "^PORT COMPARE FAIL" && echo "$$out" | grep -q "^port_compare: $(2)"

port-compare-reject-1.2: build/eco/src/applied build/release_1_2/src/applied
	$(call port_compare_reject,lrx_rising,differences [0-9]* x htx_data_)
	$(call port_compare_reject,hrx_bit,differences [0-9]* x dsk_wr_data_[01] with dsk_wr_valid_[01] 1)
	$(call port_compare_reject,hrx_unknown,unknowns [0-9]* x dsk_wr_data_)

# Release 1.2's shift constraints take every path to a scan flip-flop's data input out, because the cell's
# next state is its scan input whenever scan_en holds it high. The proof reads that function from the kit's
# Liberty and traces each scan flip-flop's enable back to scan_en, on release 1.2's final netlists.
.PHONY: check-scan-exception-1.2 check-scan-exception-reject
check-scan-exception-1.2:
	CHECK_VARIANT=release_1_2 python3 signoff/checks/scan_exception.py --level gbx_port; first=$$?; \
		CHECK_VARIANT=release_1_2 python3 signoff/checks/scan_exception.py --level klaipeda_gbx && exit $$first

scan_exception_reject = out=$$(python3 signoff/checks/scan_exception.py $(1)); status=$$?; echo "$$out"; \
	[ $$status -ne 0 ] && echo "$$out" | grep -q "^FAIL scan_exception" && echo "$$out" | grep -q "$(2)"

check-scan-exception-reject:
	$(call scan_exception_reject,--level scan_case --netlist tests/cases/scan_exception/netlist.v \
		--constraints constraints/gbx_port/shift_1_2.sdc,reached from scan_en with 1 inversions)
	$(call scan_exception_reject,--level scan_case --netlist tests/cases/scan_exception/netlist.v \
		--constraints constraints/gbx_port/shift_1_2.sdc --liberty tests/cases/scan_exception/cells.lib,depends on D with SE high)
	$(call scan_exception_reject,--level scan_case --netlist tests/cases/scan_exception/netlist.v \
		--constraints constraints/gbx_port/func_1_2.sdc,holds no set_case_analysis 1 on scan_en)
	$(call scan_exception_reject,--level scan_case --netlist tests/cases/scan_exception/tied.v \
		--constraints constraints/gbx_port/shift_1_2.sdc,live: SE on low, reached from None)

# the checks run on every landing, and those of the older releases
.PHONY: ci ci-older
ci:
	tests/ci.sh

ci-older:
	tests/ci.sh bench_port_1_0 bench_top_1_0 flow_1_0 eco_1_1

# the project's own sign-off scripts
include signoff/checks/checks.mk
include signoff/checks/spares.mk

# release 1.2's whole top beside release 1.1's
include tests/top_compare/top_compare.mk

# probe runs behind the documents' figures
include tests/doc_probes/doc_probes.mk

# instance names of two layouts
include tests/names.mk

# the released design's mutants under the added tests
include tests/mutants.mk

# Release 1.4: both levels are laid out anew from release 1.4's netlists
# with release 1.3's flow and spare plan. Each level gets its whole
# sign-off, and the project's own checks and the release's further checks
# run on its databases beside them. The top's run reads the port's
# report, so the port runs first.
route: final-1.4
views: views-1.4

SIGNOFF_JOBS ?= 6

.PHONY: signoff-1.2 signoff-1.3 signoff-1.4
signoff: signoff-1.4

signoff-1.4: views-1.4
	mkdir -p build/checks_release_1_4
	status=0; \
	CHECK_VARIANT=release_1_4 CHECK_DESIGN=designs/klaipeda_gbx_1_4.json $(MAKE) own-checks-1.4 \
		> build/checks_release_1_4/make_own_checks.log 2>&1 & own=$$!; \
	signoff run signoff/gbx_port_1_4.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/gbx_port_1_4 || status=1; \
	signoff run signoff/klaipeda_gbx_1_4.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/klaipeda_gbx_1_4 || status=1; \
	wait $$own || status=1; \
	cat build/checks_release_1_4/make_own_checks.log; \
	exit $$status

# release 1.3, as it was signed off: release 1.2's netlists laid out anew
# with spare modules
signoff-1.3: views-1.3
	mkdir -p build/checks_release_1_3
	status=0; \
	CHECK_VARIANT=release_1_3 CHECK_DESIGN=designs/klaipeda_gbx_1_2.json $(MAKE) own-checks-1.3 \
		> build/checks_release_1_3/make_own_checks.log 2>&1 & own=$$!; \
	signoff run signoff/gbx_port_1_3.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/gbx_port_1_3 || status=1; \
	signoff run signoff/klaipeda_gbx_1_3.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/klaipeda_gbx_1_3 || status=1; \
	wait $$own || status=1; \
	cat build/checks_release_1_3/make_own_checks.log; \
	exit $$status

# release 1.2, as it was signed off: both levels laid out anew from
# release 1.1's RTL with the receive words captured on the falling edge,
# the own checks with the latency count on its RTL, the views against flat
# timing and the checks' rejections of their bad inputs beside them
signoff-1.2: views-1.2
	mkdir -p build/checks_release_1_2
	status=0; \
	CHECK_VARIANT=release_1_2 CHECK_DESIGN=designs/klaipeda_gbx_1_2.json $(MAKE) own-checks-1.2 \
		> build/checks_release_1_2/make_own_checks.log 2>&1 & own=$$!; \
	signoff run signoff/gbx_port_1_2.toml -j $(SIGNOFF_JOBS) --out build/signoff/gbx_port_1_2 || status=1; \
	signoff run signoff/klaipeda_gbx_1_2.toml -j $(SIGNOFF_JOBS) --out build/signoff/klaipeda_gbx_1_2 || status=1; \
	wait $$own || status=1; \
	cat build/checks_release_1_2/make_own_checks.log; \
	exit $$status

# release 1.1, as it was signed off: release 1.0's databases rebuilt as
# the start, the ECO on the port and the top finished again with it
.PHONY: route-1.1 signoff-1.1
route-1.1: final-gbx_port final-klaipeda_gbx eco

signoff-1.1: views-1.1 views-klaipeda_gbx
	mkdir -p build/checks_eco_1_1
	status=0; \
	CHECK_VARIANT=eco_1_1 CHECK_DESIGN=designs/klaipeda_gbx_1_1.json $(MAKE) own-checks \
		> build/checks_eco_1_1/make_own_checks.log 2>&1 & own=$$!; \
	signoff run signoff/gbx_port_1_1.toml --out build/signoff/gbx_port_1_1 || status=1; \
	signoff run signoff/klaipeda_gbx_1_1.toml --out build/signoff/klaipeda_gbx_1_1 || status=1; \
	wait $$own || status=1; \
	cat build/checks_eco_1_1/make_own_checks.log; \
	exit $$status

# release 1.0, as it was signed off
.PHONY: views-1.0 signoff-1.0
views-1.0: views-gbx_port views-klaipeda_gbx

signoff-1.0: views-1.0
	status=0; \
	signoff run signoff/gbx_port.toml --out build/signoff/gbx_port || status=1; \
	signoff run signoff/klaipeda_gbx.toml --out build/signoff/klaipeda_gbx || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status
