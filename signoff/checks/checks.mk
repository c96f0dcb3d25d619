# the project's own sign-off checks, each printing one PASS or FAIL line
CHECKS_DIR := signoff/checks
export PYTHONDONTWRITEBYTECODE := 1

.PHONY: own-checks check-clock-tree check-trunk check-gate-timing check-flat-timing check-utilization \
	check-slvt check-standby-power check-scan-shift check-own-checks-reject

check-clock-tree:
	python3 $(CHECKS_DIR)/clock_tree.py --level gbx_port; first=$$?; \
		python3 $(CHECKS_DIR)/clock_tree.py --level flat && exit $$first

check-trunk:
	python3 $(CHECKS_DIR)/trunk.py

check-gate-timing:
	python3 $(CHECKS_DIR)/gate_timing.py

check-flat-timing:
	python3 $(CHECKS_DIR)/flat_timing.py

check-utilization:
	python3 $(CHECKS_DIR)/utilization.py --level gbx_port; first=$$?; \
		python3 $(CHECKS_DIR)/utilization.py --level klaipeda_gbx && exit $$first

check-slvt:
	python3 $(CHECKS_DIR)/slvt_share.py --level gbx_port; first=$$?; \
		python3 $(CHECKS_DIR)/slvt_share.py --level klaipeda_gbx && exit $$first

check-standby-power:
	python3 $(CHECKS_DIR)/standby_power.py

check-scan-shift:
	python3 $(CHECKS_DIR)/scan_shift.py --level gbx_port; first=$$?; \
		python3 $(CHECKS_DIR)/scan_shift.py --level klaipeda_gbx && exit $$first

# every check runs even after a failure
OWN_CHECKS := check-clock-tree check-trunk check-gate-timing check-flat-timing check-utilization check-slvt \
	check-standby-power check-scan-shift

own-checks:
	@failed=0; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed=1; done; exit $$failed

# the checks reject their bad inputs
# $(call rejects,COMMAND): the check must exit non-zero with its own FAIL line
rejects = out=$$($(1)); status=$$?; echo "$$out"; [ $$status -ne 0 ] && echo "$$out" | grep -q "^FAIL "

check-own-checks-reject:
	$(call rejects,python3 $(CHECKS_DIR)/scan_shift.py --level scan_case --netlist tests/cases/scan_unclocked/netlist.v)
	$(call rejects,python3 $(CHECKS_DIR)/slvt_share.py --netlist tests/cases/slvt_heavy/netlist.v)
	$(call rejects,python3 $(CHECKS_DIR)/utilization.py --level gbx_port --max 50)
	$(call rejects,python3 $(CHECKS_DIR)/clock_tree.py --level gbx_port --serdes-skew 1)
	$(call rejects,python3 $(CHECKS_DIR)/standby_power.py --standby-test workload)
