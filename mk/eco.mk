# functional ECO on the released layouts: the clock gates' test enable moves
# from scan_mode to scan_en. The frozen sources stay as they are, so the
# targets of release 1.0 still rebuild its layouts; the ECO patches a copy of
# the sources and edits a copy of each routed database
ECO_PATCH = eco/gate_test_enable.patch
ECO_BUILD ?= build/eco
ECO_SOURCE = $(ECO_BUILD)/source
ECO_VARIANT = eco
ECO_SCRIPTS = flow/scripts
ECO_THREADS ?= $(FLOW_THREADS)

# the sign-off runs of release 1.0 that give the ECO its start parasitics
ECO_START_SIGNOFF ?= build/signoff/start
ECO_SIGNOFF_OUT ?= build/signoff/eco
ECO_PORT_SIGNOFF_OUT = $(ECO_SIGNOFF_OUT)/ibw_port
ECO_TOP_SIGNOFF_OUT = $(ECO_SIGNOFF_OUT)/ibw_top

.PHONY: eco-source eco-synth eco-ibw_port eco-ibw_top views-eco-ibw_port views-eco-ibw_top \
  signoff-eco-ibw_port signoff-eco-ibw_top

# patched copy of the sources, with design files that point at it
ECO_SOURCE_DIRS = rtl constraints tb
# the flow's constraints are those of release 1.0, so the design files keep them
ECO_DESIGN_DIRS = rtl tb
ECO_DESIGN_PATHS = $(foreach dir,$(ECO_DESIGN_DIRS),-e 's|"$(dir)/|"$(ECO_SOURCE)/$(dir)/|')

$(ECO_SOURCE)/patched: $(ECO_PATCH) mk/eco.mk $(shell find $(ECO_SOURCE_DIRS) -type f) designs/ibw_port.json designs/ibw_top.json
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_SOURCE_DIRS) $(ECO_SOURCE)/
	patch -p1 -d $(ECO_SOURCE) --no-backup-if-mismatch < $(ECO_PATCH)
	sed $(ECO_DESIGN_PATHS) designs/ibw_port.json > $(ECO_SOURCE)/ibw_port.json
	sed $(ECO_DESIGN_PATHS) designs/ibw_top.json > $(ECO_SOURCE)/ibw_top.json
	touch $@

eco-source: $(ECO_SOURCE)/patched

# synthesis of the patched RTL, which the ECO netlists are proved against
ECO_PORT_SYNTH = $(ECO_BUILD)/ibw_port/synth
ECO_TOP_SYNTH = $(ECO_BUILD)/ibw_top/synth

# the rules of the synthesis make include run in a second make with the
# patched files, which must not see these rules again
ifndef ECO_SYNTHESIS
$(ECO_PORT_SYNTH)/ibw_port.v: $(ECO_SOURCE)/patched
	$(MAKE) --no-print-directory synth-ibw_port ECO_SYNTHESIS=1 IBW_PORT_SYNTH=$(ECO_PORT_SYNTH) \
	  IBW_PORT_FILES="$(addprefix $(ECO_SOURCE)/,$(IBW_PORT_FILES))"

$(ECO_TOP_SYNTH)/ibw_top.v: $(ECO_SOURCE)/patched
	$(MAKE) --no-print-directory synth-ibw_top ECO_SYNTHESIS=1 IBW_TOP_SYNTH=$(ECO_TOP_SYNTH) \
	  IBW_TOP_FILES="$(addprefix $(ECO_SOURCE)/,$(IBW_TOP_FILES))"
endif

eco-synth: $(ECO_PORT_SYNTH)/ibw_port.v $(ECO_TOP_SYNTH)/ibw_top.v

# parasitics of the released layouts, as sign-off extracts them
$(ECO_START_SIGNOFF)/ibw_port/parasitics/SS.spef: $(PORT_RESULTS)/6_final.def
	$(SIGNOFF) run signoff/ibw_port.toml --only parasitics -j $(SIGNOFF_THREADS) --out $(ECO_START_SIGNOFF)/ibw_port

# the top's run reads the partition's views of every corner
$(ECO_START_SIGNOFF)/ibw_top/parasitics/SS.spef: $(TOP_RESULTS)/6_final.def \
  $(foreach corner,$(PORT_CORNERS),$(PORT_VIEWS)/ibw_port_$(corner).lib)
	$(SIGNOFF) run signoff/ibw_top.toml --only parasitics -j $(SIGNOFF_THREADS) --out $(ECO_START_SIGNOFF)/ibw_top

# $(1) level's released results, $(2) start parasitics, $(3) clock gates
eco_run = run RUN_SCRIPT=$(abspath $(ECO_SCRIPTS)/eco_route.tcl) RUN_LOG_NAME_STEM=6_0_eco \
  ECO_START_ODB=$(abspath $(1)/6_final.odb) ECO_SDC=$(abspath $(1)/6_final.sdc) \
  ECO_SPEF_SLOW=$(abspath $(2)/SS.spef) ECO_SPEF_FAST=$(abspath $(2)/FF.spef) \
  ECO_EDIT=$(abspath $(ECO_SCRIPTS)/eco_gate_test_enable.tcl) ECO_GATES=$(3) ECO_LEAF_LOADS_MAX=32

# the partition: edit and route, then the flow's final report, GDS and views
ECO_PORT_RESULTS = $(PORT_WORK)/results/asap7/ibw_port/$(ECO_VARIANT)
ECO_PORT_REPORTS = $(PORT_WORK)/reports/asap7/ibw_port/$(ECO_VARIANT)
ECO_PORT_VIEWS = $(ECO_BUILD)/ibw_port/views
ECO_PORT_BACKEND = $(PORT_BACKEND) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS)

$(ECO_PORT_RESULTS)/6_1_fill.odb: $(PORT_RESULTS)/6_final.def $(ECO_START_SIGNOFF)/ibw_port/parasitics/SS.spef \
  $(ECO_SCRIPTS)/eco_route.tcl $(ECO_SCRIPTS)/eco_gate_test_enable.tcl
	mkdir -p $(ECO_PORT_RESULTS) $(ECO_PORT_REPORTS)
	cp $(PORT_RESULTS)/5_route.sdc $(ECO_PORT_RESULTS)/5_route.sdc
	$(ECO_PORT_BACKEND) $(call eco_run,$(PORT_RESULTS),$(ECO_START_SIGNOFF)/ibw_port/parasitics,166) \
	  ECO_REPORT=$(abspath $(ECO_PORT_REPORTS)/eco_summary.txt) ECO_EDIT_REPORT=$(abspath $(ECO_PORT_REPORTS)/eco_gates.tsv)
	cat $(ECO_PORT_REPORTS)/eco_summary.txt

$(ECO_PORT_RESULTS)/6_final.def: $(ECO_PORT_RESULTS)/6_1_fill.odb $(PORT_SCRIPTS)/port_final_report.tcl
	$(ECO_PORT_BACKEND) do-6_1_fill.sdc do-6_final.sdc do-6_report
	cat $(ECO_PORT_REPORTS)/6_final_summary.txt

$(ECO_PORT_RESULTS)/6_final.gds: $(ECO_PORT_RESULTS)/6_final.def
	$(ECO_PORT_BACKEND) do-gds

$(ECO_PORT_VIEWS)/ibw_port.sdc: $(PORT_VIEWS)/ibw_port.sdc
	mkdir -p $(@D)
	cp $< $@

$(ECO_PORT_VIEWS)/ibw_port_%.lib: $(ECO_PORT_RESULTS)/6_final.def $(ECO_PORT_VIEWS)/ibw_port.sdc $(PORT_SCRIPTS)/port_views.tcl
	$(ECO_PORT_BACKEND) run RUN_SCRIPT=$(abspath $(PORT_SCRIPTS)/port_views.tcl) RUN_LOG_NAME_STEM=7_views_$* \
	  CORNERS=$* VIEW_SDC=$(abspath $(ECO_PORT_VIEWS)/ibw_port.sdc) VIEW_DIR=$(abspath $(ECO_PORT_VIEWS))

$(ECO_PORT_VIEWS)/ibw_port.lef: $(ECO_PORT_VIEWS)/ibw_port_slow.lib

eco-ibw_port: $(ECO_PORT_RESULTS)/6_final.gds
views-eco-ibw_port: $(foreach corner,$(PORT_CORNERS),$(ECO_PORT_VIEWS)/ibw_port_$(corner).lib) $(ECO_PORT_VIEWS)/ibw_port.lef

# the top reads the ECO'd partition's views. Its database holds the released
# abstract, which must be the same as the new one, since only the partition's
# wires changed
ECO_TOP_RESULTS = $(TOP_WORK)/results/asap7/ibw_top/$(ECO_VARIANT)
ECO_TOP_REPORTS = $(TOP_WORK)/reports/asap7/ibw_top/$(ECO_VARIANT)
ECO_TOP_VIEWS = $(ECO_BUILD)/ibw_top/views
ECO_TOP_BACKEND = $(TOP_BACKEND) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS) \
  IBW_PORT_VIEWS=$(abspath $(ECO_PORT_VIEWS)) IBW_PORT_GDS=$(abspath $(ECO_PORT_RESULTS)/6_final.gds)

$(ECO_TOP_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/6_final.def $(ECO_START_SIGNOFF)/ibw_top/parasitics/SS.spef \
  $(foreach corner,$(PORT_CORNERS),$(ECO_PORT_VIEWS)/ibw_port_$(corner).lib) $(ECO_SCRIPTS)/eco_route.tcl $(ECO_SCRIPTS)/eco_gate_test_enable.tcl
	cmp $(PORT_VIEWS)/ibw_port.lef $(ECO_PORT_VIEWS)/ibw_port.lef
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_REPORTS)
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_TOP_RESULTS)/5_route.sdc
	$(ECO_TOP_BACKEND) $(call eco_run,$(TOP_RESULTS),$(ECO_START_SIGNOFF)/ibw_top/parasitics,101) \
	  ECO_REPORT=$(abspath $(ECO_TOP_REPORTS)/eco_summary.txt) ECO_EDIT_REPORT=$(abspath $(ECO_TOP_REPORTS)/eco_gates.tsv)
	cat $(ECO_TOP_REPORTS)/eco_summary.txt

$(ECO_TOP_RESULTS)/6_final.def: $(ECO_TOP_RESULTS)/6_1_fill.odb $(TOP_SCRIPTS)/top_final_report.tcl
	$(ECO_TOP_BACKEND) do-6_1_fill.sdc do-6_final.sdc do-6_report
	cat $(ECO_TOP_REPORTS)/6_final_summary.txt

$(ECO_TOP_RESULTS)/6_final.gds: $(ECO_TOP_RESULTS)/6_final.def $(ECO_PORT_RESULTS)/6_final.gds
	$(ECO_TOP_BACKEND) do-gds

$(ECO_TOP_VIEWS)/ibw_top.sdc: $(IBW_TOP_VIEWS)/ibw_top.sdc
	mkdir -p $(@D)
	cp $< $@

$(ECO_TOP_VIEWS)/ibw_top_%.lib: $(ECO_TOP_RESULTS)/6_final.def $(ECO_TOP_VIEWS)/ibw_top.sdc $(TOP_SCRIPTS)/top_views.tcl
	$(ECO_TOP_BACKEND) run RUN_SCRIPT=$(abspath $(TOP_SCRIPTS)/top_views.tcl) RUN_LOG_NAME_STEM=7_views_$* \
	  CORNERS=$* VIEW_SDC=$(abspath $(ECO_TOP_VIEWS)/ibw_top.sdc) VIEW_DIR=$(abspath $(ECO_TOP_VIEWS))

$(ECO_TOP_VIEWS)/ibw_top.lef: $(ECO_TOP_VIEWS)/ibw_top_slow.lib

eco-ibw_top: $(ECO_TOP_RESULTS)/6_final.gds
views-eco-ibw_top: $(foreach corner,$(IBW_TOP_CORNERS),$(ECO_TOP_VIEWS)/ibw_top_$(corner).lib) $(ECO_TOP_VIEWS)/ibw_top.lef

# sign-off of the ECO'd levels, each against the released database
signoff-eco-ibw_port: eco-ibw_port views-eco-ibw_port $(ECO_PORT_SYNTH)/ibw_port.v
	$(SIGNOFF) run signoff/ibw_port_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_BARS) $(SIGNOFF_RECORD) --out $(ECO_PORT_SIGNOFF_OUT)

signoff-eco-ibw_top: signoff-eco-ibw_port eco-ibw_top $(ECO_TOP_SYNTH)/ibw_top.v
	$(SIGNOFF) run signoff/ibw_top_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_BARS) $(SIGNOFF_RECORD) --out $(ECO_TOP_SIGNOFF_OUT)

# tap arrivals of the H-tree on the ECO'd top, which reads the ECO'd views
$(ECO_TOP_REPORTS)/htree_taps_routed_%.txt: IBW_PORT_VIEWS = $(ECO_PORT_VIEWS)
$(ECO_TOP_REPORTS)/htree_taps_routed_%.txt: $(ECO_TOP_RESULTS)/6_final.def $(TOP_SCRIPTS)/htree_taps.tcl
	$(TAPS_RUN) TAPS_CORNER=$* TAPS_ODB=$(abspath $(ECO_TOP_RESULTS)/6_final.odb) TAPS_SPEF=$(abspath $(ECO_TOP_RESULTS)/6_final.spef) \
	  TAPS_REPORT=$(abspath $@) TAPS_LIBS="$(call top_corner_libs,$*)" \
	  $(PNR_EXE) -no_init -exit $(TOP_SCRIPTS)/htree_taps.tcl > $(ECO_TOP_REPORTS)/htree_taps_routed_$*.log 2>&1 || \
	  { tail -3 $(ECO_TOP_REPORTS)/htree_taps_routed_$*.log; exit 1; }

.PHONY: htree-taps-routed-eco-ibw_top tile-cells-eco signoff-checks-eco

htree-taps-routed-eco-ibw_top: $(ECO_TOP_REPORTS)/htree_taps_routed_slow.txt $(ECO_TOP_REPORTS)/htree_taps_routed_fast.txt
	cat $^

# the tile's cells as the ECO left them
tile-cells-eco:
	set -o pipefail; $(call tile_cells,$(ECO_PORT_RESULTS)/6_final.def,$(ECO_TOP_RESULTS)/6_final.def) \
	  | tee $(ECO_SIGNOFF_OUT)/tile_cells.txt

# the project's own checks on the ECO'd netlists and layouts, and the
# four-state check on the patched RTL. The capture test must fail on the
# netlists of release 1.0, which the start runs wrote
ECO_CHECK_NETLISTS = IBW_TOP_FILES="$(addprefix $(ECO_SOURCE)/,$(IBW_TOP_FILES))" \
  CHECK_PORT_NETLIST=$(ECO_PORT_SIGNOFF_OUT)/layout/final.v \
  CHECK_TOP_NETLIST=$(ECO_TOP_SIGNOFF_OUT)/layout/final.v \
  CAPTURE_BASE_PORT_NETLIST=$(ECO_START_SIGNOFF)/ibw_port/layout/final.v \
  CAPTURE_BASE_TOP_NETLIST=$(ECO_START_SIGNOFF)/ibw_top/layout/final.v

signoff-checks-eco: signoff-eco-ibw_top
	$(MAKE) checks checks-bad check-cell-mix-ibw_top $(ECO_CHECK_NETLISTS)
	$(MAKE) check-scan-ibw_top check-scan-ibw_top-bad $(ECO_CHECK_NETLISTS)
	$(MAKE) check-capture-ibw_port check-capture-ibw_top check-capture-ibw_port-bad check-capture-ibw_top-bad \
	  $(ECO_CHECK_NETLISTS)
	$(MAKE) flat-timing flat-timing-bad clock-latency clock-latency-bad \
	  FLAT_TOP_SIGNOFF=$(ECO_TOP_SIGNOFF_OUT) FLAT_PORT_SIGNOFF=$(ECO_PORT_SIGNOFF_OUT)
	$(MAKE) htree-taps-routed-eco-ibw_top check-floorplan-ibw_port check-floorplan-ibw_top model-bench \
	  tile-cells-eco tile-cells-bad
