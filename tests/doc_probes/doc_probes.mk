# probe runs on release 1.4's RTL behind the figures of the interface specification and the integration notes
.PHONY: doc-probes
DOC_PROBES_OUT ?= build/doc_probes

doc-probes: build/release_1_4/src/applied
	SIM_THREADS=$${SIM_THREADS:-1} DOC_PROBES_SOURCE=build/release_1_4/src DOC_PROBES_OUT=$(DOC_PROBES_OUT) tests/doc_probes/run_all.sh
