# spare modules of release 1.3 (specification, Spare cells)
FLOW_HOME ?= /opt/orfs/flow
SPARES_CHECK := signoff/checks/spares.py
SPARES_REPORTS := build/checks_release_1_3
SPARES_PORT_DEF := build/gbx_port/results/asap7/gbx_port/release_1_3/6_final.def
SPARES_TOP_DEF := build/klaipeda_gbx/results/asap7/klaipeda_gbx/release_1_3/6_final.def
SPARES_TOP_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
	build/gbx_port/results/asap7/gbx_port/release_1_3/gbx_port.lef
SPARES_PORT_REACH_UM ?= 20
SPARES_TOP_REACH_UM ?= 45

.PHONY: check-spares-1.3 check-spares-reject

# Both levels run before the verdict, which reads each report's last line,
# so that a crash or an empty report never passes.
check-spares-1.3:
	mkdir -p $(SPARES_REPORTS)
	rm -f $(SPARES_REPORTS)/spares_gbx_port.txt $(SPARES_REPORTS)/spares_klaipeda_gbx.txt
	python3 $(SPARES_CHECK) $(SPARES_PORT_DEF) --max-register-reach-um $(SPARES_PORT_REACH_UM) \
		--max-module-reach-um $(SPARES_PORT_REACH_UM) 2>&1 | tee $(SPARES_REPORTS)/spares_gbx_port.txt
	python3 $(SPARES_CHECK) $(SPARES_TOP_DEF) $(addprefix --lef ,$(SPARES_TOP_LEFS)) \
		--max-register-reach-um $(SPARES_TOP_REACH_UM) --max-module-reach-um $(SPARES_TOP_REACH_UM) 2>&1 \
		| tee $(SPARES_REPORTS)/spares_klaipeda_gbx.txt
	@failed=""; \
	for level in gbx_port klaipeda_gbx; do \
		tail -n 1 $(SPARES_REPORTS)/spares_$$level.txt | grep -qx "SPARES PASS $$level" || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "spares failed on$$failed"; exit 1; fi

# the fixtures' spares, each bad one failing on exactly its own check
SPARES_CASES := tests/cases/spares
SPARES_GOOD := $(SPARES_CASES)/good.def
SPARES_CASE_LIMITS := --max-register-reach-um 20 --max-module-reach-um 20

# $(call spares_reject,DEF,FAIL LINE PATTERN,EXTRA ARGUMENTS)
spares_reject = out=$$(python3 $(SPARES_CHECK) $(1) $(SPARES_CASE_LIMITS) $(3) 2>&1); status=$$?; \
	printf '%s\n' "$$out"; [ $$status -ne 0 ] && printf '%s\n' "$$out" | grep -q "$(2)" && \
	[ $$(printf '%s\n' "$$out" | grep -c "^FAIL spares_") -eq 1 ] && \
	printf '%s\n' "$$out" | tail -n 1 | grep -q "^FAIL spares "

check-spares-reject:
	$(call spares_reject,$(SPARES_CASES)/floating.def,^FAIL spares_ties spare_00_nand2 B on no net$$)
	$(call spares_reject,$(SPARES_CASES)/missing_xor2.def,^FAIL spares_mix spare_00 lacks xor2$$)
	$(call spares_reject,$(SPARES_CASES)/output_used.def,^FAIL spares_outputs spare_00_buf Y on net _103_$$)
	$(call spares_reject,$(SPARES_CASES)/not_fixed.def,^FAIL spares_fixed spare_00_ff1 PLACED$$)
	$(call spares_reject,$(SPARES_CASES)/prefix.def,^FAIL spares_prefix spr_01_inv0 without the prefix spare_$$)
	$(call spares_reject,$(SPARES_GOOD),^FAIL spares_share 15 spares are 83.33% of 18,--min-share 90)
	$(call spares_reject,$(SPARES_GOOD),^FAIL spares_register_reach 11.34 um to spare_00_ffr,--max-register-reach-um 5)
	$(call spares_reject,$(SPARES_GOOD),^FAIL spares_module_reach 11.99 um to spare_00 centre,--max-module-reach-um 5)
	$(call spares_reject,$(SPARES_CASES)/absent.def,^FAIL spares_input no DEF )
	mkdir -p $(SPARES_REPORTS)
	head -n 44 $(SPARES_GOOD) > $(SPARES_REPORTS)/spares_truncated.def
	$(call spares_reject,$(SPARES_REPORTS)/spares_truncated.def,^FAIL spares_input no END NETS$$)
	out=$$(python3 $(SPARES_CHECK) $(SPARES_GOOD) $(SPARES_CASE_LIMITS) 2>&1); status=$$?; \
		printf '%s\n' "$$out"; [ $$status -eq 0 ] && printf '%s\n' "$$out" | tail -n 1 | grep -qx "SPARES PASS spares_good"
