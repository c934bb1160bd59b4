SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

SIGNOFF ?= signoff
SIGNOFF_OUT ?= build/signoff

.PHONY: help ci ci-function ci-layout ci-equivalence ci-early ci-checks lock

help:
	@echo "make ci          the checks that run at every landing"
	@echo "make bench       every testbench run on the RTL"
	@echo "make model       the protocol models (outside CI)"
	@echo "make checks      scan shift, four-state after reset and cell mix checks"
	@echo "make place-ibw_port, place-ibw_top   layout through placement"

# continuous integration
ci: ci-function ci-layout ci-equivalence ci-early ci-checks

lock:
	$(SIGNOFF) lock

ci-function:
	$(SIGNOFF) run signoff/ibw_top.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/ci_top_function
	$(SIGNOFF) run signoff/ibw_port.toml --only lock,design --out $(SIGNOFF_OUT)/ci_port_function

ci-layout: place-ibw_port check-place-ibw_port check-floorplan-ibw_port check-floorplan-ibw_port-bad

ci-equivalence: eqcheck-ibw_port-layout

ci-early: $(PORT_RESULTS)/3_place.def $(IBW_TOP_SYNTH)/ibw_top.v
	$(SIGNOFF) run signoff/ibw_port.toml --early $(PORT_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/ci_port_early
	$(SIGNOFF) run signoff/ibw_top.toml --early $(IBW_TOP_SYNTH)/ibw_top.v --out $(SIGNOFF_OUT)/ci_top_early

ci-checks: model-test model-bench checks checks-bad
