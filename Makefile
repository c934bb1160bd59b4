SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
# the layout fragments first, since others name their targets
LAYOUT_FRAGMENTS := mk/flow.mk mk/flow_top.mk
include $(LAYOUT_FRAGMENTS)
include $(filter-out $(LAYOUT_FRAGMENTS),$(sort $(wildcard mk/*.mk)))

SIGNOFF ?= signoff
SIGNOFF_OUT ?= build/signoff
SIGNOFF_JOBS ?=
SIGNOFF_RUN = $(SIGNOFF) run $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

.PHONY: help ci ci-function ci-layout ci-equivalence ci-early ci-checks lock

help:
	@echo "make ci          the checks that run at every landing"
	@echo "make bench       every testbench run on the RTL"
	@echo "make signoff     both levels to GDS, sign-off and the own checks (use -k)"
	@echo "make handoff     the hand-off views in build/handoff"
	@echo "make model       the protocol models (outside CI)"
	@echo "make checks      scan shift, four-state after reset and cell mix checks"
	@echo "make place-ibw_port, place-ibw_top   layout through placement"

# continuous integration
ci: ci-function ci-layout ci-equivalence ci-early ci-checks

lock:
	$(SIGNOFF) lock

# both configurations read the patched copy of the sources
ci-function: $(PATCHED_SOURCE)/patched
	$(SIGNOFF_RUN) signoff/ibw_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_top_function
	$(SIGNOFF_RUN) signoff/ibw_port.toml --only lock,design --out $(SIGNOFF_OUT)/ci_port_function

ci-layout: place-ibw_port check-place-ibw_port check-place-ibw_port-bad check-floorplan-ibw_port check-floorplan-ibw_port-bad \
  check-spares-ibw_port-placed

ci-equivalence: equivalence-ibw_port-layout

ci-early: $(PORT_RESULTS)/3_place.def $(IBW_TOP_SYNTH)/ibw_top.v $(PATCHED_SOURCE)/patched
	$(SIGNOFF_RUN) signoff/ibw_port.toml --early $(PORT_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/ci_port_early
	$(SIGNOFF_RUN) signoff/ibw_top.toml --early $(IBW_TOP_SYNTH)/ibw_top.v --out $(SIGNOFF_OUT)/ci_top_early

ci-checks: model-test model-bench-patched checks checks-bad bench-checks-bad

# every level from a clean checkout to GDS, then sign-off of both levels and
# the project's own checks on them; run with -k to see every miss
SIGNOFF_THREADS ?= 4
# a release compares the main figures with runs/signoff.csv and may not
# write it: renew the record with SIGNOFF_BARS= SIGNOFF_RECORD=--record
SIGNOFF_BARS ?= --release
SIGNOFF_RECORD ?=
PORT_SIGNOFF_OUT = $(SIGNOFF_OUT)/ibw_port
TOP_SIGNOFF_OUT = $(SIGNOFF_OUT)/ibw_top

.PHONY: signoff signoff-ibw_port signoff-ibw_top signoff-checks handoff

signoff: signoff-ibw_port signoff-ibw_top signoff-checks

signoff-ibw_port: gds-ibw_port views-ibw_port $(PATCHED_SOURCE)/patched
	$(SIGNOFF) run signoff/ibw_port.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_BARS) $(SIGNOFF_RECORD) --out $(PORT_SIGNOFF_OUT)

signoff-ibw_top: signoff-ibw_port eco-ibw_top
	$(SIGNOFF) run signoff/ibw_top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_BARS) $(SIGNOFF_RECORD) --out $(TOP_SIGNOFF_OUT)

signoff-checks: signoff-ibw_top
	$(MAKE) checks checks-bad check-cell-mix-ibw_top CHECK_PORT_NETLIST=$(PORT_SIGNOFF_OUT)/layout/final.v \
	  CHECK_TOP_NETLIST=$(TOP_SIGNOFF_OUT)/layout/final.v
	$(MAKE) check-scan-ibw_top check-scan-ibw_top-bad CHECK_PORT_NETLIST=$(PORT_SIGNOFF_OUT)/layout/final.v \
	  CHECK_TOP_NETLIST=$(TOP_SIGNOFF_OUT)/layout/final.v
	$(MAKE) check-capture-ibw_port check-capture-ibw_top check-capture-ibw_port-bad check-capture-ibw_top-bad \
	  CHECK_PORT_NETLIST=$(PORT_SIGNOFF_OUT)/layout/final.v CHECK_TOP_NETLIST=$(TOP_SIGNOFF_OUT)/layout/final.v
	$(MAKE) flat-timing flat-timing-bad clock-latency clock-latency-bad \
	  FLAT_TOP_SIGNOFF=$(TOP_SIGNOFF_OUT) FLAT_PORT_SIGNOFF=$(PORT_SIGNOFF_OUT)
	$(MAKE) htree-taps-routed-ibw_top check-floorplan-ibw_port check-floorplan-ibw_top model-bench-patched tile-cells tile-cells-bad
	$(MAKE) check-spares-ibw_port check-spares-ibw_top check-spares-ibw_port-bad check-spares-ibw_top-bad

# the tile's cells as routed, eight partitions and the top
.PHONY: tile-cells
tile-cells:
	set -o pipefail; $(TILE_CELLS) | tee $(SIGNOFF_OUT)/tile_cells.txt

