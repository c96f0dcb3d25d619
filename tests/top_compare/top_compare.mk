# release 1.2's whole klaipeda_gbx beside release 1.1's on one random stimulus with traffic that locks and runs
# through the deskew and back, every output compared each core cycle and at each edge of its SerDes clock, and
# the comparison failing on copies with a stuck or unknown bit into a deskew or a stuck bit in register reads
.PHONY: top-compare-1.2 top-compare-reject-1.2
TOP_COMPARE_1_2_OUT ?= build/top_compare_1_2

top-compare-1.2: build/eco/src/applied build/release_1_2/src/applied
	TOP_COMPARE_OUT=$(TOP_COMPARE_1_2_OUT) tests/top_compare/run.sh

# a broken copy must fail with a difference that only its break gives
top_compare_reject = out=$$(TOP_COMPARE_BREAK=$(1) TOP_COMPARE_OUT=$(TOP_COMPARE_1_2_OUT)_reject_$(1) \
	tests/top_compare/run.sh +episodes=20); status=$$?; echo "$$out"; [ $$status -ne 0 ] && \
	echo "$$out" | grep -q "^TOP COMPARE FAIL" && echo "$$out" | grep -q "^top_compare: $(2)"

top-compare-reject-1.2: build/eco/src/applied build/release_1_2/src/applied
	$(call top_compare_reject,deskew_bit,differences [0-9]* x ltx_data_2)
	$(call top_compare_reject,deskew_unknown,unknowns [0-9]* x ltx_data_2)
	$(call top_compare_reject,read_bit,differences [0-9]* x cfg_out_data)
