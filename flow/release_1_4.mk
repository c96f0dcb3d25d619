# Release 1.4: release 1.2's RTL, bench and model with the patches of
# release_1_4/ applied after those of release_1_2/, synthesized and laid
# out anew with release 1.3's flow and spare plan.
.PHONY: sources-1.4 synth-1.4 equiv-1.4
R14_PATCHES := $(R12_PATCHES) $(sort $(wildcard release_1_4/*.patch))
R14_SOURCES_STAMP := $(call content_stamp,build/release_1_4/sources.stamp,$(R14_PATCHES) $(ECO_BASE_SOURCES),)

build/release_1_4/src/applied: $(R14_SOURCES_STAMP)
	rm -rf build/release_1_4/src
	mkdir -p build/release_1_4/src
	cp -r rtl tb model build/release_1_4/src/
	rm -rf build/release_1_4/src/model/__pycache__
	for patch in $(R14_PATCHES); do patch -p1 -s -d build/release_1_4/src < $$patch || exit 1; done
	touch $@

sources-1.4: build/release_1_4/src/applied
