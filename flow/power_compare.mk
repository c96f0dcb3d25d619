# Release 1.3 against release 1.4 on equal traffic
#
# The workload run brings the ports up and then carries sustained traffic
# for 2.5 us. Release 1.4's deskew starts on the first marker pair, so its
# bring-up is shorter and the whole run, over which the sign-off counts
# power, holds more traffic in less time. The sign-off configurations
# named here count the activity over the window of sustained traffic
# alone, which the bench prints, so that both releases carry the same
# stimulus and the same line words in a window of the same length.
# Release 1.3's bench (release 1.2's) gets the same print from release
# 1.4's bench patch, in a copy of its sources. Each run takes about 20
# minutes; neither is part of the sign-off or of CI.
.PHONY: power-compare
POWER_WINDOW_PATCH = release_1_4/85_tests.patch
POWER_WINDOW_SOURCES = build/power_window/release_1_2/src

$(POWER_WINDOW_SOURCES)/applied: build/release_1_2/src/applied $(POWER_WINDOW_PATCH)
	rm -rf $(POWER_WINDOW_SOURCES)
	mkdir -p $(dir $(POWER_WINDOW_SOURCES))
	cp -r build/release_1_2/src $(POWER_WINDOW_SOURCES)
	patch -p1 -s -d $(POWER_WINDOW_SOURCES) < $(POWER_WINDOW_PATCH)
	touch $@

power-compare: views-1.3 views-1.4 $(POWER_WINDOW_SOURCES)/applied
	status=0; \
	signoff run signoff/gbx_port_1_3_window.toml --only power -j 4 --out build/signoff/gbx_port_1_3_window \
		> build/power_window/gbx_port_1_3_window.log 2>&1 & earlier=$$!; \
	signoff run signoff/gbx_port_1_4_window.toml --only power -j 4 --out build/signoff/gbx_port_1_4_window \
		> build/power_window/gbx_port_1_4_window.log 2>&1 || status=1; \
	wait $$earlier || status=1; \
	tail -n 4 build/power_window/gbx_port_1_3_window.log build/power_window/gbx_port_1_4_window.log; \
	python3 flow/power_compare.py build/signoff/gbx_port_1_3_window build/signoff/gbx_port_1_4_window || status=1; \
	exit $$status

# The top on the same windows. Its configurations name the port runs of power-compare as the ports'
# reports, but in these runs the sign-off command counts the ports only at what their Liberty states,
# which is no power (its note says so), so the top's figures hold its own cells and the macros, and the
# ports' share on the window is power-compare's. Each top run takes about 25 minutes.
.PHONY: power-compare-top
power-compare-top: power-compare
	status=0; \
	signoff run signoff/klaipeda_gbx_1_3_window.toml --only power -j 4 --out build/signoff/klaipeda_gbx_1_3_window \
		> build/power_window/klaipeda_gbx_1_3_window.log 2>&1 & earlier=$$!; \
	signoff run signoff/klaipeda_gbx_1_4_window.toml --only power -j 4 --out build/signoff/klaipeda_gbx_1_4_window \
		> build/power_window/klaipeda_gbx_1_4_window.log 2>&1 || status=1; \
	wait $$earlier || status=1; \
	tail -n 4 build/power_window/klaipeda_gbx_1_3_window.log build/power_window/klaipeda_gbx_1_4_window.log; \
	python3 flow/power_compare.py build/signoff/klaipeda_gbx_1_3_window build/signoff/klaipeda_gbx_1_4_window \
		|| status=1; \
	exit $$status
