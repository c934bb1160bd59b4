# a scripted engineering change on a routed level. flow/scripts/eco_route.tcl
# reads the level's routed database with the parasitics that sign-off
# extracted from it, sources the edit script ECO_EDIT, routes the nets that
# the edit names again, and writes 6_1_fill.odb of FLOW_VARIANT=eco, after
# which the flow's final report, GDS and views follow as for the base layout.
# Release 1.1 ran it with the edit that moved the clock gates' test enable
# (commit 88876c5, mk/eco.mk). The top runs it in every build, below
ECO_VARIANT = eco
ECO_SCRIPTS = flow/scripts
ECO_THREADS ?= $(FLOW_THREADS)
ECO_START_SIGNOFF ?= build/signoff/start
ECO_EDIT ?=

# $(1) level's routed results, $(2) start parasitics
eco_run = run RUN_SCRIPT=$(abspath $(ECO_SCRIPTS)/eco_route.tcl) RUN_LOG_NAME_STEM=6_0_eco \
  ECO_START_ODB=$(abspath $(1)/6_final.odb) ECO_SDC=$(abspath $(1)/6_final.sdc) \
  ECO_SPEF_SLOW=$(abspath $(2)/SS.spef) ECO_SPEF_FAST=$(abspath $(2)/FF.spef) \
  ECO_EDIT=$(abspath $(ECO_EDIT))

# parasitics of a routed layout, as sign-off extracts them
$(ECO_START_SIGNOFF)/ibw_port/parasitics/SS.spef: $(PORT_RESULTS)/6_final.def
	$(SIGNOFF) run signoff/ibw_port.toml --only parasitics -j $(SIGNOFF_THREADS) --out $(ECO_START_SIGNOFF)/ibw_port

ECO_PORT_RESULTS = $(PORT_WORK)/results/asap7/ibw_port/$(ECO_VARIANT)
ECO_PORT_REPORTS = $(PORT_WORK)/reports/asap7/ibw_port/$(ECO_VARIANT)
ECO_PORT_BACKEND = $(PORT_BACKEND) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS)

.PHONY: eco-ibw_port

# the partition: make eco-ibw_port ECO_EDIT=script.tcl
eco-ibw_port: $(PORT_RESULTS)/6_final.def $(ECO_START_SIGNOFF)/ibw_port/parasitics/SS.spef
	test -f "$(ECO_EDIT)" || { echo "ECO_EDIT names no edit script"; exit 1; }
	mkdir -p $(ECO_PORT_RESULTS) $(ECO_PORT_REPORTS)
	cp $(PORT_RESULTS)/5_route.sdc $(ECO_PORT_RESULTS)/5_route.sdc
	$(ECO_PORT_BACKEND) $(call eco_run,$(PORT_RESULTS),$(ECO_START_SIGNOFF)/ibw_port/parasitics) \
	  ECO_REPORT=$(abspath $(ECO_PORT_REPORTS)/eco_summary.txt) ECO_EDIT_REPORT=$(abspath $(ECO_PORT_REPORTS)/eco_edit.tsv)
	$(ECO_PORT_BACKEND) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cat $(ECO_PORT_REPORTS)/eco_summary.txt $(ECO_PORT_REPORTS)/6_final_summary.txt

# the top: the routed top of the base flow with the edit TOP_ECO_EDIT, which
# make signoff signs off and hands off (flow variant eco, TOP_SIGNED_RESULTS).
# The start's parasitics are sign-off's extraction of the base layout. The
# margins are in ps: the descriptor outputs' margin covers the flat check's
# earlier reference clock and its few ps of jitter between extractions
TOP_ECO_EDIT ?= flow/scripts/top_eco_setup.tcl
TOP_ECO_MARGINS = ECO_SETUP_MARGIN=3 ECO_EAST_MARGIN=30 ECO_HOLD_MARGIN=8 \
  ECO_CONSTRAINTS=$(abspath constraints/ibw_top_func.sdc)
ECO_TOP_RESULTS = $(TOP_SIGNED_RESULTS)
ECO_TOP_REPORTS = $(TOP_SIGNED_REPORTS)
ECO_TOP_BACKEND = $(TOP_BACKEND) FLOW_VARIANT=$(TOP_SIGNED_VARIANT) NUM_CORES=$(ECO_THREADS)
ECO_TOP_START = $(ECO_START_SIGNOFF)/ibw_top

.PHONY: eco-ibw_top

# the flow's final step writes the routed database with the DEF
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/6_final.def ;

$(ECO_TOP_START)/parasitics/SS.spef: $(TOP_RESULTS)/6_final.def \
  $(foreach corner,$(PORT_CORNERS),$(PORT_VIEWS)/ibw_port_$(corner).lib) $(PORT_VIEWS)/ibw_port.lef
	$(SIGNOFF) run signoff/ibw_top.toml --only parasitics -D top_layout=$(TOP_RESULTS) -j $(SIGNOFF_THREADS) --out $(ECO_TOP_START)

$(ECO_TOP_RESULTS)/6_1_fill.odb: ECO_EDIT = $(TOP_ECO_EDIT)
$(ECO_TOP_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/6_final.odb $(ECO_TOP_START)/parasitics/SS.spef $(TOP_ECO_EDIT) \
  $(ECO_SCRIPTS)/eco_route.tcl
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_REPORTS)
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_TOP_RESULTS)/5_route.sdc
	$(ECO_TOP_BACKEND) $(call eco_run,$(TOP_RESULTS),$(ECO_TOP_START)/parasitics) \
	  ECO_REPORT=$(abspath $(ECO_TOP_REPORTS)/eco_summary.txt) $(TOP_ECO_MARGINS)
	cat $(ECO_TOP_REPORTS)/eco_summary.txt

$(ECO_TOP_RESULTS)/6_final.def: $(ECO_TOP_RESULTS)/6_1_fill.odb $(TOP_SCRIPTS)/top_final_report.tcl
	$(ECO_TOP_BACKEND) do-6_1_fill.sdc do-6_final.sdc do-6_report
	cat $(ECO_TOP_REPORTS)/6_final_summary.txt

$(ECO_TOP_RESULTS)/6_final.odb: $(ECO_TOP_RESULTS)/6_final.def ;

$(ECO_TOP_RESULTS)/6_final.gds: $(ECO_TOP_RESULTS)/6_final.def $(IBW_PORT_GDS)
	$(ECO_TOP_BACKEND) do-gds

eco-ibw_top: $(ECO_TOP_RESULTS)/6_final.gds
