# the test patches of releases 1.1 and 1.2 on the released design, with the release's draw of mutants
.PHONY: mutants-1.0-tests

TESTS_1_0_PATCHES := eco/10_tests.patch release_1_2/50_tests.patch
TESTS_1_0_STAMP := $(call content_stamp,build/eco/tests_1_0.stamp,$(TESTS_1_0_PATCHES) $(ECO_BASE_SOURCES),)
MUTANTS_1_0_OUT ?= build/mutants_1_0

# released rtl, model and tb, with the test patches alone
build/eco/tests_1_0/applied: $(TESTS_1_0_STAMP)
	rm -rf build/eco/tests_1_0
	mkdir -p build/eco/tests_1_0
	cp -r rtl tb model build/eco/tests_1_0/
	rm -rf build/eco/tests_1_0/model/__pycache__
	for patch in $(TESTS_1_0_PATCHES); do patch -p1 -s -d build/eco/tests_1_0 < $$patch || exit 1; done
	touch $@

mutants-1.0-tests: build/eco/tests_1_0/applied
	status=0; \
	signoff run signoff/gbx_port_1_0_tests.toml --only lock,design,bench,mutants -j 4 \
		--out $(MUTANTS_1_0_OUT)/gbx_port || status=1; \
	signoff run signoff/klaipeda_gbx_1_0_tests.toml --only lock,design,bench,mutants -j 4 \
		--out $(MUTANTS_1_0_OUT)/klaipeda_gbx || status=1; \
	exit $$status
