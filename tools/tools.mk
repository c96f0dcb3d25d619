# synthesis
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# $(call synthesize,TOP,OUT_DIR,SDC,BLACKBOXES,MACROS,SOURCES)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) $(addprefix blackbox=,$(4)) $(addprefix macro=,$(5)) $(6) \
	> $(2)/synth.log 2>&1 \
	|| { tail -n 40 $(2)/synth.log; exit 1; }

# equivalence of the partition's netlist with its RTL
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)
# $(call equivalence,TOP,NETLIST,STAGES,CLOCKS,RESETS,WORK_DIR,SOURCES)
equivalence = tools/equiv.sh $(1) $(2) $(3) "$(4)" "$(5)" $(6) $(7)

# simulator
SIM := poppy
SIM_VERSION := $(shell poppy --version 2>/dev/null)

# router, run by the OpenROAD flow scripts in place of openroad
export OPENROAD_EXE := /usr/local/bin/laypnr
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)

# the router's own clock tree options, which OpenROAD's tree builder lacks: a skew bound, and at the top the
# latency set on register clock pins built into the tree as skew
export CTS_SKEW_ARGS := -max_skew 40
export CTS_LATENCY_ARGS := -latency_as_skew
