# The top's timing views against flat timing of both levels, at SS and FF
# in function mode. Both sides read the top's own netlist, parasitics and
# constraints from its views, and the flat side the port's netlist and
# parasitics in place of its Liberty view.
VIEWS_CHECK_TIMER ?= $(OPENROAD_EXE)
VIEWS_CHECK_THREADS ?= 2
VIEWS_CHECK_TOLERANCE ?= 5
VIEWS_CHECK_OUT = $(CURDIR)/build/checks/views_check

views_check = PYTHONDONTWRITEBYTECODE=1 python3 signoff/checks/views_check.py \
	--port-views $(PORT_VIEWS) --top-views $(TOP_VIEWS) --port-results $(PORT_RESULTS) --top-results $(TOP_RESULTS) \
	--timer $(VIEWS_CHECK_TIMER) --threads $(VIEWS_CHECK_THREADS) --tolerance $(VIEWS_CHECK_TOLERANCE)

.PHONY: check-views check-views-reject

check-views:
	$(views_check) --out $(VIEWS_CHECK_OUT)

# The check must reject a fast view of the port that carries the slow
# corner's delays, as a view written with several corners loaded does,
# and end in its own FAIL line.
check-views-reject:
	mkdir -p $(VIEWS_CHECK_OUT)_reject
	sed 's/library (gbx_port_slow)/library (gbx_port_fast)/' $(PORT_VIEWS)/gbx_port_slow.lib \
		> $(VIEWS_CHECK_OUT)_reject/gbx_port_fast.lib
	out=$$($(views_check) --corners FF --port-libs $(VIEWS_CHECK_OUT)_reject --out $(VIEWS_CHECK_OUT)_reject); \
		status=$$?; echo "$$out"; [ $$status -ne 0 ] && echo "$$out" | grep -q "^FAIL views_check "
