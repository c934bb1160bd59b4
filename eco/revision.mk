# release 3.1 as a metal-only change of the routed top of release 3.0: the
# spare mapping, the edit, the route of the changed nets and their sign-off.
# The layout of 3.1 from its RTL replaced it, so make does not read this
# file. It runs at commit f19bd77, where it is part of mk/eco.mk

# synthesis of the patched top, which the ECO'd netlist is proved against.
# The rules of the synthesis make include run again in a second make with
# the patched files, which must not see this rule
ECO_TOP_SYNTH = $(ECO_BUILD)/ibw_top/synth

.PHONY: eco-synth

ifndef ECO_SYNTHESIS
$(ECO_TOP_SYNTH)/ibw_top.v: $(ECO_SOURCE)/patched
	$(MAKE) --no-print-directory synth-ibw_top ECO_SYNTHESIS=1 IBW_TOP_SYNTH=$(ECO_TOP_SYNTH) \
	  IBW_TOP_FILES="$(addprefix $(ECO_SOURCE)/,$(IBW_TOP_FILES))"
endif

eco-synth: $(ECO_TOP_SYNTH)/ibw_top.v
# release 3.1 on the routed top of release 3.0: the spare mapping, the new
# paths timed before the edit, the edit, the routing of the changed nets
# alone and the flow's final steps under the flow variant revision
# REVISION_TRIAL=yes makes the edit and its route even where the timing check
# before the edit fails, for study, under a flow variant and a folder of
# their own that sign-off never reads
REVISION_TRIAL ?=
REVISION_VARIANT = $(if $(filter yes,$(REVISION_TRIAL)),revision_trial,revision)
REVISION_WORK = $(ECO_BUILD)/$(REVISION_VARIANT)
REVISION_RESULTS = $(TOP_WORK)/results/asap7/ibw_top/$(REVISION_VARIANT)
REVISION_REPORTS = $(TOP_WORK)/reports/asap7/ibw_top/$(REVISION_VARIANT)
REVISION_LOGS = $(TOP_WORK)/logs/asap7/ibw_top/$(REVISION_VARIANT)
REVISION_EDIT = flow/scripts/eco_revision_edit.tcl
REVISION_USED = eco/revision_spares.txt
REVISION_HELD = eco/revision_held_nets.txt
REVISION_MAP = $(REVISION_WORK)/spare_map.txt
# sign-off's extraction of the routed top of release 3.0
REVISION_START = $(ECO_START_SIGNOFF)/ibw_top

.PHONY: revision-map revision-time revision-edit revision-route eco-ibw_top

# the flow's final step writes the routed database with the DEF
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/6_final.def ;

# sign-off's extraction reads the partition's views of every corner
$(REVISION_START)/parasitics/SS.spef: $(TOP_RESULTS)/6_final.def \
  $(foreach corner,$(PORT_CORNERS),$(PORT_VIEWS)/ibw_port_$(corner).lib) $(PORT_VIEWS)/ibw_port.lef
	$(SIGNOFF) run signoff/ibw_top.toml --only parasitics -j $(SIGNOFF_THREADS) --out $(REVISION_START)

# the mapping reads the routed DEF of 3.0 and must write the committed edit
# and list again, byte for byte
revision-map: $(TOP_RESULTS)/6_final.def scripts/eco_revision.py
	mkdir -p $(REVISION_WORK)
	python3 scripts/eco_revision.py --def $(TOP_RESULTS)/6_final.def --report $(REVISION_MAP) \
	  --used $(REVISION_WORK)/revision_spares.txt --edit $(REVISION_WORK)/eco_revision_edit.tcl \
	  --held $(REVISION_WORK)/revision_held_nets.txt > /dev/null || { cat $(REVISION_MAP); exit 1; }
	tail -4 $(REVISION_MAP)
	cmp $(REVISION_WORK)/revision_spares.txt $(REVISION_USED)
	cmp $(REVISION_WORK)/eco_revision_edit.tcl $(REVISION_EDIT)
	cmp $(REVISION_WORK)/revision_held_nets.txt $(REVISION_HELD)

REVISION_TIME_RUN = PLATFORM_DIR=$(ASAP7) TIME_ODB=$(abspath $(TOP_RESULTS)/6_final.odb) \
  TIME_SDC=constraints/ibw_top_func.sdc TIME_EDIT=$(abspath $(REVISION_EDIT))

$(REVISION_WORK)/time_%.txt: $(TOP_RESULTS)/6_final.odb $(REVISION_START)/parasitics/SS.spef $(REVISION_EDIT) \
  flow/scripts/revision_time.tcl
	mkdir -p $(@D)
	$(REVISION_TIME_RUN) TIME_CORNER=$* TIME_LIBS="$(call top_corner_libs,$*)" \
	  TIME_SPEF=$(abspath $(REVISION_START)/parasitics/$(call top_corner_code,$*).spef) TIME_REPORT=$(abspath $@) \
	  $(PNR_EXE) -no_init -exit flow/scripts/revision_time.tcl > $(REVISION_WORK)/time_$*.log 2>&1 || \
	  { tail -5 $(REVISION_WORK)/time_$*.log; exit 1; }

# the timing check that must pass before the edit: no new path with negative
# setup slack at SS or negative hold slack at FF

revision-time: revision-map $(REVISION_WORK)/time_slow.txt $(REVISION_WORK)/time_fast.txt
	head -5 $(REVISION_WORK)/time_slow.txt $(REVISION_WORK)/time_fast.txt
	@setup=$$(awk '/^new paths setup/ {print $$4}' $(REVISION_WORK)/time_slow.txt); \
	hold=$$(awk '/^new paths setup/ {print $$7}' $(REVISION_WORK)/time_fast.txt); \
	test -n "$$setup" -a -n "$$hold" || { echo "revision-time: FAIL, a report lacks its new paths line"; exit 1; }; \
	if awk -v s=$$setup -v h=$$hold 'BEGIN {exit !(s >= 0 && h >= 0)}'; then \
	  echo "revision-time: PASS, new paths setup $$setup ps at SS, hold $$hold ps at FF"; \
	elif [ "$(REVISION_TRIAL)" = yes ]; then \
	  echo "revision-time: the spares do not hold the change within timing (setup $$setup ps at SS, hold $$hold ps at FF); trial edit follows"; \
	else \
	  echo "revision-time: FAIL, the spares do not hold the change within timing: new paths setup $$setup ps at SS, hold $$hold ps at FF; the edit is not made"; \
	  sed -n '/^Endpoint/,/^$$/p' $(REVISION_WORK)/time_slow.txt | head -14; exit 1; \
	fi
	touch $(REVISION_WORK)/timed

REVISION_THREADS ?= 4
REVISION_LAYERS = M2-M5
# masks that the change must leave as they are
REVISION_FIXED_LAYERS = M6 V6 M7

.PHONY: revision-edit revision-route revision-load revision-compare

$(REVISION_WORK)/timed: $(TOP_RESULTS)/6_final.def scripts/eco_revision.py $(REVISION_EDIT) flow/scripts/revision_time.tcl
	$(MAKE) --no-print-directory revision-time

$(REVISION_WORK)/edit.def: $(TOP_RESULTS)/6_final.odb $(REVISION_EDIT) flow/scripts/revision_edit.tcl $(REVISION_WORK)/timed
	mkdir -p $(@D)
	EDIT_ODB=$(abspath $<) EDIT_SCRIPT=$(abspath $(REVISION_EDIT)) EDIT_NETS=$(abspath $(@D)/edit_nets.txt) \
	  EDIT_REPORT=$(abspath $(@D)/edit_summary.txt) EDIT_DEF=$(abspath $@) \
	  $(PNR_EXE) -no_init -exit flow/scripts/revision_edit.tcl > $(@D)/edit.log 2>&1 || \
	  { rm -f $@; tail -5 $(@D)/edit.log; exit 1; }
	cat $(@D)/edit_summary.txt

revision-edit: $(REVISION_WORK)/edit.def

$(REVISION_WORK)/route.def: $(REVISION_WORK)/edit.def flow/scripts/revision_route.tcl
	ROUTE_LEFS="$(abspath $(TOP_LEFS))" ROUTE_DEF=$(abspath $<) ROUTE_NETS=$(abspath $(@D)/edit_nets.txt) \
	  ROUTE_LAYERS=$(REVISION_LAYERS) ROUTE_THREADS=$(REVISION_THREADS) \
	  ROUTE_DRC=$(abspath $(@D)/route_drc.rpt) ROUTE_OUT=$(abspath $@) \
	  $(PNR_EXE) -no_init -exit flow/scripts/revision_route.tcl > $(@D)/route.log 2>&1 || \
	  { rm -f $@; tail -5 $(@D)/route.log; exit 1; }
	grep -e "^held nets" -e "^changed nets with wire" $(@D)/route.log

revision-route: $(REVISION_WORK)/route.def

$(REVISION_WORK)/spliced.def: $(REVISION_WORK)/route.def scripts/revision_splice.py
	python3 scripts/revision_splice.py splice --patched $(@D)/edit.def --routed $< \
	  --nets $(@D)/edit_nets.txt --out $@

# the checks of the spliced layout run in the load, which writes no
# database when one fails
$(REVISION_RESULTS)/6_1_fill.odb: $(REVISION_WORK)/spliced.def flow/scripts/revision_load.tcl
	mkdir -p $(@D)
	LOAD_LEFS="$(abspath $(TOP_LEFS))" LOAD_DEF=$(abspath $<) LOAD_THREADS=$(REVISION_THREADS) \
	  LOAD_DRC=$(abspath $(REVISION_WORK)/final_drc.rpt) LOAD_ANTENNAS=$(abspath $(REVISION_WORK)/final_antennas.rpt) \
	  LOAD_ODB=$(abspath $@) \
	  $(PNR_EXE) -no_init -exit flow/scripts/revision_load.tcl > $(REVISION_WORK)/load.log 2>&1 || \
	  { rm -f $@; tail -5 $(REVISION_WORK)/load.log; exit 1; }
	grep "^drc violations" $(REVISION_WORK)/load.log

$(REVISION_RESULTS)/6_1_fill.sdc: $(TOP_RESULTS)/6_final.sdc
	mkdir -p $(@D)
	cp $< $@

revision-load: $(REVISION_RESULTS)/6_1_fill.odb $(REVISION_RESULTS)/6_1_fill.sdc

revision-compare: $(REVISION_WORK)/spliced.def
	python3 scripts/revision_splice.py compare --base $(TOP_RESULTS)/6_final.def --revised $< \
	  --nets $(REVISION_WORK)/edit_nets.txt --lef $(filter %_tech_1x_201209.lef,$(TOP_LEFS)) \
	  --fixed $(REVISION_FIXED_LAYERS) --allowed $(REVISION_HELD) --verbose > $(REVISION_WORK)/compare.txt || \
	  { cat $(REVISION_WORK)/compare.txt; exit 1; }
	cat $(REVISION_WORK)/compare.txt

# the flow's final report, netlist, parasitics and GDS of the ECO'd top
REVISION_BACKEND = $(TOP_BACKEND) FLOW_VARIANT=$(REVISION_VARIANT) NUM_CORES=$(REVISION_THREADS)

$(REVISION_RESULTS)/6_final.def: $(REVISION_RESULTS)/6_1_fill.odb $(REVISION_RESULTS)/6_1_fill.sdc \
  $(TOP_SCRIPTS)/top_final_report.tcl
	cp $(TOP_RESULTS)/5_route.sdc $(REVISION_RESULTS)/5_route.sdc
	$(REVISION_BACKEND) do-6_final.sdc do-6_report
	cat $(REVISION_REPORTS)/6_final_summary.txt 2>/dev/null || true

$(REVISION_RESULTS)/6_final.gds: $(REVISION_RESULTS)/6_final.def $(IBW_PORT_GDS)
	$(REVISION_BACKEND) do-gds

eco-ibw_top: $(REVISION_RESULTS)/6_final.gds

# the routed ECO'd top timed in functional mode with the flow's extraction,
# one corner a session, as a quick view between sign-off runs
$(REVISION_WORK)/routed_%.txt: $(REVISION_RESULTS)/6_final.def flow/scripts/revision_report.tcl
	PLATFORM_DIR=$(ASAP7) REPORT_ODB=$(abspath $(REVISION_RESULTS)/6_final.odb) REPORT_SDC=constraints/ibw_top_func.sdc \
	  REPORT_SPEF=$(abspath $(REVISION_RESULTS)/6_final.spef) REPORT_USED=$(REVISION_USED) REPORT_CORNER=$* \
	  REPORT_LIBS="$(call top_corner_libs,$*)" REPORT_WHAT="release 3.1" REPORT_FILE=$(abspath $@) \
	  $(PNR_EXE) -no_init -exit flow/scripts/revision_report.tcl > $(REVISION_WORK)/routed_$*.log 2>&1 || \
	  { tail -5 $(REVISION_WORK)/routed_$*.log; exit 1; }

# the spine strip of the ECO'd top: cells, used and free spares and the
# wires of the changed nets
REVISION_IMAGE ?= doc/images/ibw_top_revision.png

$(REVISION_IMAGE): $(REVISION_RESULTS)/6_final.def $(REVISION_USED) scripts/revision_picture.py
	python3 scripts/revision_picture.py --def $< --lef $(TOP_LEFS) --used $(REVISION_USED) \
	  --nets $(REVISION_WORK)/edit_nets.txt --area 140 138 340 162 --scale 8 --out $(REVISION_WORK)/strip.svg
	convert -density 96 $(REVISION_WORK)/strip.svg -resize 1200x -colors 32 -strip $@

.PHONY: picture-revision revision-report
picture-revision: $(REVISION_IMAGE)

revision-report: $(REVISION_WORK)/routed_slow.txt $(REVISION_WORK)/routed_fast.txt
	head -2 $^

# views and tap arrivals of the ECO'd top, one corner a session, from an SDC
# without the driving cell, as for release 3.0
REVISION_VIEWS = $(ECO_BUILD)/$(REVISION_VARIANT)_views

$(REVISION_VIEWS)/ibw_top.sdc: constraints/ibw_top.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(REVISION_VIEWS)/ibw_top_%.lib: $(REVISION_RESULTS)/6_final.def $(REVISION_VIEWS)/ibw_top.sdc $(TOP_SCRIPTS)/top_views.tcl
	$(REVISION_BACKEND) run RUN_SCRIPT=$(abspath $(TOP_SCRIPTS)/top_views.tcl) RUN_LOG_NAME_STEM=7_views_$* \
	  CORNERS=$* VIEW_SDC=$(abspath $(REVISION_VIEWS)/ibw_top.sdc) VIEW_DIR=$(abspath $(REVISION_VIEWS))

$(REVISION_VIEWS)/ibw_top.lef: $(REVISION_VIEWS)/ibw_top_slow.lib

$(REVISION_REPORTS)/htree_taps_routed_%.txt: $(REVISION_RESULTS)/6_final.def $(TOP_SCRIPTS)/htree_taps.tcl
	$(TAPS_RUN) TAPS_CORNER=$* TAPS_ODB=$(abspath $(REVISION_RESULTS)/6_final.odb) \
	  TAPS_SPEF=$(abspath $(REVISION_RESULTS)/6_final.spef) TAPS_REPORT=$(abspath $@) TAPS_LIBS="$(call top_corner_libs,$*)" \
	  $(PNR_EXE) -no_init -exit $(TOP_SCRIPTS)/htree_taps.tcl > $(REVISION_WORK)/htree_taps_routed_$*.log 2>&1 || \
	  { tail -3 $(REVISION_WORK)/htree_taps_routed_$*.log; exit 1; }

.PHONY: views-revision-ibw_top htree-taps-routed-revision

views-revision-ibw_top: $(foreach corner,$(IBW_TOP_CORNERS),$(REVISION_VIEWS)/ibw_top_$(corner).lib) $(REVISION_VIEWS)/ibw_top.lef
htree-taps-routed-revision: $(REVISION_REPORTS)/htree_taps_routed_slow.txt $(REVISION_REPORTS)/htree_taps_routed_fast.txt
	cat $^

# sign-off of release 3.1: the partition of 3.0 with its 3.0 configuration,
# and the ECO'd top with the configuration of 3.1, which shares the top's
# name, folder and record row. Release 3.0's top stays runnable in a folder
# of its own (signoff-ibw_top-3.0)
.PHONY: signoff-revision signoff-revision-ibw_top signoff-revision-checks signoff-ibw_top-3.0 handoff-3.0

signoff-revision-ibw_top: signoff-ibw_port eco-ibw_top $(ECO_TOP_SYNTH)/ibw_top.v
	$(SIGNOFF) run signoff/ibw_top_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_BARS) $(SIGNOFF_RECORD) --out $(TOP_SIGNOFF_OUT)

signoff-ibw_top-3.0: signoff-ibw_port gds-ibw_top
	$(SIGNOFF) run signoff/ibw_top.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/ibw_top_3_0

# every project check of make signoff on the ECO'd top: the netlists of its
# sign-off, the patched RTL for the four-state check, the ECO'd DEF with the
# used-spare list for the spare and tile checks, the patched bench and model
REVISION_CHECK_VARS = CHECK_PORT_NETLIST=$(PORT_SIGNOFF_OUT)/layout/final.v \
  CHECK_TOP_NETLIST=$(TOP_SIGNOFF_OUT)/layout/final.v
# the patched RTL goes to the four-state check alone, since the capture
# check's bad case rebuilds release 1.0 with its own sources
REVISION_RTL_VARS = IBW_TOP_FILES="$(addprefix $(ECO_SOURCE)/,$(IBW_TOP_FILES))"
REVISION_LAYOUT_VARS = SPARES_TOP_DEF=$(REVISION_RESULTS)/6_final.def SPARES_TOP_USED=$(REVISION_USED) \
  TILE_CELLS_TOP_DEF=$(REVISION_RESULTS)/6_final.def

signoff-revision-checks: signoff-revision-ibw_top
	$(MAKE) checks checks-bad check-cell-mix-ibw_top $(REVISION_CHECK_VARS) $(REVISION_RTL_VARS)
	$(MAKE) check-scan-ibw_top check-scan-ibw_top-bad $(REVISION_CHECK_VARS)
	$(MAKE) check-capture-ibw_port check-capture-ibw_top check-capture-ibw_port-bad check-capture-ibw_top-bad \
	  $(REVISION_CHECK_VARS)
	$(MAKE) flat-timing flat-timing-bad clock-latency clock-latency-bad \
	  FLAT_TOP_SIGNOFF=$(TOP_SIGNOFF_OUT) FLAT_PORT_SIGNOFF=$(PORT_SIGNOFF_OUT)
	$(MAKE) htree-taps-routed-revision check-floorplan-ibw_port check-floorplan-ibw_top eco-model-bench
	$(MAKE) tile-cells tile-cells-bad $(REVISION_LAYOUT_VARS)
	$(MAKE) check-spares-ibw_port check-spares-ibw_top check-spares-ibw_port-bad check-spares-ibw_top-bad \
	  $(REVISION_LAYOUT_VARS)
	$(MAKE) equivalence-release equivalence-release-bad

signoff-revision: signoff-ibw_port signoff-revision-ibw_top signoff-revision-checks

# the hand-off of release 3.0's top, in place of 3.1's (mk/handoff.mk)
handoff-3.0:
	$(MAKE) handoff HANDOFF_RELEASE=3.0
