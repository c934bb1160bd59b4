FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8
ASAP7 = $(FLOW_HOME)/platforms/asap7

# inputs and outputs of the top's layout
IBW_TOP_SYNTH ?= build/ibw_top/synth
TOP_NETLIST ?= $(IBW_TOP_SYNTH)/ibw_top.v
TOP_SDC ?= $(IBW_TOP_SYNTH)/ibw_top.sdc
TOP_FLOORPLAN ?= flow/ibw_top/floorplan.mk
TOP_WORK ?= build/ibw_top/flow
TOP_IMAGE ?= doc/images/ibw_top_placed.png
IBW_TOP_LAYOUT_NETLIST ?= build/ibw_top/layout/ibw_top.v

# the partition as the top sees it: until the routed views exist, an abstract
# of the placed partition, written here from the partition's own database,
# which the top never rebuilds
TOP_ABSTRACT ?= build/ibw_top/abstract
TOP_PORT_ODB ?= $(abspath build/ibw_port/flow/results/asap7/ibw_port/base/3_place.odb)
TOP_PORT_SPEF ?=

# the routed partition's own views and layout; IBW_PORT_VIEWS=$(TOP_ABSTRACT)
# starts the top from the abstract before the partition is routed
IBW_PORT_VIEWS ?= build/ibw_port/views
IBW_PORT_GDS ?= build/ibw_port/flow/results/asap7/ibw_port/base/6_final.gds
IBW_PORT_NETLIST ?= build/ibw_port/flow/results/asap7/ibw_port/base/6_final.v
IBW_PORT_SPEF ?= build/ibw_port/flow/results/asap7/ibw_port/base/6_final.spef
TOP_CONSTRAINTS ?= constraints/ibw_top.sdc

TOP_RESULTS = $(TOP_WORK)/results/asap7/ibw_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/ibw_top/base
# the top that sign-off and the hand-off read: the base layout after the ECO
# stage (mk/eco.mk)
TOP_SIGNED_VARIANT = eco
TOP_SIGNED_RESULTS = $(TOP_WORK)/results/asap7/ibw_top/$(TOP_SIGNED_VARIANT)
TOP_SIGNED_REPORTS = $(TOP_WORK)/reports/asap7/ibw_top/$(TOP_SIGNED_VARIANT)
TOP_LOGS = $(TOP_WORK)/logs/asap7/ibw_top/base
TOP_SCRIPTS = flow/scripts
TOP_SETTINGS = flow/ibw_top/config.mk $(TOP_FLOORPLAN)
TOP_VIEWS = $(IBW_PORT_VIEWS)/ibw_port.lef $(IBW_PORT_VIEWS)/ibw_port_slow.lib $(IBW_PORT_VIEWS)/ibw_port_fast.lib

TOP_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(wildcard $(ASAP7)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(IBW_PORT_VIEWS)/ibw_port.lef

# the platform's list is replaced on the command line, so DFFHQx4 is barred
# too. SLVT is loaded for the clock trees, the H-tree's buffers and those of
# the gated trees, which are built before the clock tree stage bars it
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL

# threshold flavours that the netlist uses, RVT first
TOP_VT = $(strip RVT $(if $(shell grep -ls '_ASAP7_75t_L\b' $(TOP_NETLIST)),LVT) SLVT)

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/ibw_top/config.mk) \
  FLOORPLAN_SETTINGS=$(abspath $(TOP_FLOORPLAN)) \
  IBW_PORT_VIEWS=$(abspath $(IBW_PORT_VIEWS)) \
  WORK_HOME=$(abspath $(TOP_WORK)) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(TOP_DONT_USE)' \
  ASAP7_USE_VT='$(TOP_VT)' \
  $(TOP_ROUTER_SETTINGS)

# the delay cells (HB*) stay barred in the top. Their delay at SS is two to
# three times that at FF, and on the verdict inputs the hold they gave at FF
# left setup at SS a window of a few picoseconds at 800 ps
TOP_BACKEND_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL

TOP_BACKEND = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/ibw_top/config.mk) \
  FLOORPLAN_SETTINGS=$(abspath $(TOP_FLOORPLAN)) \
  IBW_PORT_VIEWS=$(abspath $(IBW_PORT_VIEWS)) \
  IBW_PORT_GDS=$(abspath $(IBW_PORT_GDS)) \
  TOP_CONSTRAINTS=$(abspath $(TOP_CONSTRAINTS)) \
  WORK_HOME=$(abspath $(TOP_WORK)) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(TOP_BACKEND_DONT_USE)' \
  ASAP7_USE_VT='$(TOP_VT)' \
  $(TOP_ROUTER_SETTINGS)

.PHONY: settings-ibw_top abstract-ibw_top import-ibw_top floorplan-ibw_top place-ibw_top cts-ibw_top report-ibw_top \
  grt-ibw_top route-ibw_top final-ibw_top gds-ibw_top views-ibw_top \
  picture-ibw_top check-floorplan-ibw_top check-floorplan-ibw_top-bad early-ibw_top htree-taps-ibw_top htree-taps-ibw_top-bad \
  htree-taps-routed-ibw_top picture-clock-ibw_top

# top outline and partition grid from the partition's die; the settings are committed
settings-ibw_top: flow/ibw_port/floorplan.mk
	python3 flow/floorplan.py --partition flow/ibw_port/floorplan.mk --top-out $(TOP_FLOORPLAN)

# partition abstract, one corner a session, from an SDC without the driving
# cell that would otherwise be counted into every arc. The views are those of
# functional mode: the test controls are constant there, and timing them
# through the partition's reset bypass would hold the top's wires to a figure
# that is no budget
top_abstract_libs = $(foreach vt,RVT LVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(firstword $(sort $(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*))))) \
  $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,$(ASAP7)/lib/NLDM/$(macro).lib)
TOP_ABSTRACT_RUN = cd $(TOP_ABSTRACT) && PLATFORM_DIR=$(ASAP7) ABSTRACT_ODB=$(TOP_PORT_ODB) ABSTRACT_SPEF=$(TOP_PORT_SPEF) \
  ABSTRACT_SDC=ibw_port_views.sdc

$(TOP_ABSTRACT)/ibw_port_views.sdc: constraints/ibw_port.sdc constraints/ibw_port_func.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell constraints/ibw_port.sdc > $@
	grep set_case_analysis constraints/ibw_port_func.sdc >> $@

$(TOP_ABSTRACT)/ibw_port.lef $(TOP_ABSTRACT)/ibw_port_slow.lib &: $(TOP_PORT_ODB) $(TOP_ABSTRACT)/ibw_port_views.sdc $(TOP_SCRIPTS)/top_abstract.tcl | flow-router
	$(TOP_ABSTRACT_RUN) ABSTRACT_CORNER=slow ABSTRACT_LIB=ibw_port_slow.lib ABSTRACT_LEF=ibw_port.lef \
	  ABSTRACT_LIBS="$(call top_abstract_libs,SS)" $(PNR_EXE) -no_init -exit $(abspath $(TOP_SCRIPTS)/top_abstract.tcl) > slow.log 2>&1

$(TOP_ABSTRACT)/ibw_port_fast.lib: $(TOP_PORT_ODB) $(TOP_ABSTRACT)/ibw_port_views.sdc $(TOP_SCRIPTS)/top_abstract.tcl | flow-router
	$(TOP_ABSTRACT_RUN) ABSTRACT_CORNER=fast ABSTRACT_LIB=ibw_port_fast.lib \
	  ABSTRACT_LIBS="$(call top_abstract_libs,FF)" $(PNR_EXE) -no_init -exit $(abspath $(TOP_SCRIPTS)/top_abstract.tcl) > fast.log 2>&1

$(TOP_ABSTRACT)/ibw_port_typical.lib: $(TOP_PORT_ODB) $(TOP_ABSTRACT)/ibw_port_views.sdc $(TOP_SCRIPTS)/top_abstract.tcl | flow-router
	$(TOP_ABSTRACT_RUN) ABSTRACT_CORNER=typical ABSTRACT_LIB=ibw_port_typical.lib \
	  ABSTRACT_LIBS="$(call top_abstract_libs,TT)" $(PNR_EXE) -no_init -exit $(abspath $(TOP_SCRIPTS)/top_abstract.tcl) > typical.log 2>&1

abstract-ibw_top: $(TOP_ABSTRACT)/ibw_port.lef $(TOP_ABSTRACT)/ibw_port_slow.lib $(TOP_ABSTRACT)/ibw_port_fast.lib \
  $(TOP_ABSTRACT)/ibw_port_typical.lib

# each stage starts again when its inputs, scripts or settings change
$(TOP_RESULTS)/1_synth.odb: $(TOP_NETLIST) $(TOP_SDC) $(TOP_VIEWS) flow/ibw_top/config.mk | flow-router
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth

$(TOP_RESULTS)/2_1_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_SETTINGS) $(TOP_SCRIPTS)/scan_swap.tcl
	$(TOP_FLOW) do-2_1_floorplan

$(TOP_RESULTS)/2_3_floorplan_tapcell.odb: $(TOP_RESULTS)/2_1_floorplan.odb $(TOP_SCRIPTS)/top_macro_place.tcl $(TOP_SCRIPTS)/top_pins.tcl
	$(TOP_FLOW) do-2_2_floorplan_macro do-2_3_floorplan_tapcell

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/2_3_floorplan_tapcell.odb $(TOP_SCRIPTS)/top_pdn.tcl
	$(TOP_FLOW) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_SCRIPTS)/top_global_place.tcl \
  $(TOP_SCRIPTS)/spares.tcl $(TOP_SCRIPTS)/scan_stitch.tcl $(TOP_SCRIPTS)/htree.tcl
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_SCRIPTS)/top_resize.tcl $(TOP_SCRIPTS)/top_test_controls.tcl
	$(TOP_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# figures, the DEF and the netlist of the placed top
$(TOP_RESULTS)/3_place.def: $(TOP_RESULTS)/3_place.odb $(TOP_SCRIPTS)/report_place.tcl $(TOP_SCRIPTS)/top_report_place.tcl
	mkdir -p $(dir $(IBW_TOP_LAYOUT_NETLIST))
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath $(TOP_SCRIPTS)/top_report_place.tcl) RUN_LOG_NAME_STEM=3_report \
	  LAYOUT_NETLIST=$(abspath $(IBW_TOP_LAYOUT_NETLIST))
	awk '/^Total /{print "route_usage_pct", $$4 + 0; print "route_overflow", $$NF}' \
	  $(TOP_LOGS)/3_report.log >> $(TOP_REPORTS)/3_place_summary.txt

$(TOP_IMAGE): $(TOP_RESULTS)/3_place.def $(TOP_SCRIPTS)/picture.tcl
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(TOP_LEFS)" DEF_FILE=$(abspath $<) \
	  IMAGE_FILE=$(abspath $(TOP_REPORTS)/3_place.png) IMAGE_WIDTH=2600 \
	  openroad -no_init -no_splash -exit $(TOP_SCRIPTS)/picture.tcl
	convert $(TOP_REPORTS)/3_place.png -resize 960x -colors 16 -strip $@

# the spine's trees under the H-tree's taps, then repair with the tree in place
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_SCRIPTS)/top_cts_pre.tcl $(TOP_SCRIPTS)/gate_place.tcl $(TOP_SCRIPTS)/top_cts_post.tcl $(TOP_SCRIPTS)/slvt_repair.tcl $(TOP_SCRIPTS)/top_test_controls.tcl \
  $(TOP_CONSTRAINTS)
	$(TOP_BACKEND) do-4_1_cts do-4_cts

# routing; each stage starts from the database of the one before
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_SCRIPTS)/top_grt_post.tcl
	$(TOP_BACKEND) do-5_1_grt
	grep -h "^Total" $(TOP_LOGS)/5_1_grt.log | tail -1

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_RESULTS)/6_final.def: $(TOP_RESULTS)/5_route.odb $(TOP_SCRIPTS)/top_final_report.tcl
	$(TOP_BACKEND) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	awk '/^Total/{overflow = $$NF} END {print "route_overflow", overflow}' $(TOP_LOGS)/5_1_grt.log \
	  >> $(TOP_REPORTS)/6_final_summary.txt
	echo "router_violations $$(grep -c '^violation type' $(TOP_REPORTS)/5_route_drc.rpt)" >> $(TOP_REPORTS)/6_final_summary.txt
	cat $(TOP_REPORTS)/6_final_summary.txt

# the partitions' layout merged in by the flow's GDS step
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.def $(IBW_PORT_GDS)
	$(TOP_BACKEND) do-gds

# the signed-off top's own views for the chip, one session for each corner
# with only its libraries loaded, from the constraints without the driving
# cells
IBW_TOP_VIEWS ?= build/ibw_top/views
IBW_TOP_CORNERS = slow typical fast

$(IBW_TOP_VIEWS)/ibw_top.sdc: constraints/ibw_top.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(IBW_TOP_VIEWS)/ibw_top_%.lib: $(TOP_SIGNED_RESULTS)/6_final.def $(IBW_TOP_VIEWS)/ibw_top.sdc $(TOP_SCRIPTS)/top_views.tcl
	$(TOP_BACKEND) FLOW_VARIANT=$(TOP_SIGNED_VARIANT) run RUN_SCRIPT=$(abspath $(TOP_SCRIPTS)/top_views.tcl) RUN_LOG_NAME_STEM=7_views_$* \
	  CORNERS=$* VIEW_SDC=$(abspath $(IBW_TOP_VIEWS)/ibw_top.sdc) VIEW_DIR=$(abspath $(IBW_TOP_VIEWS))

$(IBW_TOP_VIEWS)/ibw_top.lef: $(IBW_TOP_VIEWS)/ibw_top_slow.lib

views-ibw_top: $(foreach corner,$(IBW_TOP_CORNERS),$(IBW_TOP_VIEWS)/ibw_top_$(corner).lib) $(IBW_TOP_VIEWS)/ibw_top.lef

import-ibw_top: $(TOP_RESULTS)/1_synth.odb
floorplan-ibw_top: $(TOP_RESULTS)/2_floorplan.odb
place-ibw_top: $(TOP_RESULTS)/3_place.odb
cts-ibw_top: $(TOP_RESULTS)/4_cts.odb
grt-ibw_top: $(TOP_RESULTS)/5_1_grt.odb
route-ibw_top: $(TOP_RESULTS)/5_route.odb
final-ibw_top: $(TOP_RESULTS)/6_final.def
gds-ibw_top: $(TOP_RESULTS)/6_final.gds
report-ibw_top: $(TOP_RESULTS)/3_place.def
	cat $(TOP_REPORTS)/3_place_summary.txt
picture-ibw_top: $(TOP_IMAGE)

# floorplan, pin, layer and scan check of the placed top
CHECK_FLOORPLAN_TOP = python3 scripts/check_floorplan.py --level top --config flow/ibw_top/config.mk \
  --floorplan $(TOP_FLOORPLAN) --lef $(TOP_LEFS) --def

check-floorplan-ibw_top: $(TOP_RESULTS)/3_place.def
	$(CHECK_FLOORPLAN_TOP) $<

# the check must refuse a north-row partition that is not mirrored, a spine
# flop moved into the south margin, a spine flop on no chain and a spare cell
# moved into the south margin
check-floorplan-ibw_top-bad: $(TOP_RESULTS)/3_place.def
	sed 's/^\(    - u_port5 ibw_port .*\) FS ;$$/\1 N ;/' $< > $(TOP_RESULTS)/3_place_bad.def
	! cmp -s $< $(TOP_RESULTS)/3_place_bad.def
	! $(CHECK_FLOORPLAN_TOP) $(TOP_RESULTS)/3_place_bad.def > $(TOP_LOGS)/check_floorplan_bad.log
	grep "FAIL u_port5 is N, wanted FS" $(TOP_LOGS)/check_floorplan_bad.log
	awk '!done && /^    - u_spine\..* SDFH.* PLACED / {sub(/PLACED \( [0-9]+ [0-9]+ \)/, "PLACED ( 300024 1080 )"); done = 1} {print}' \
	  $< > $(TOP_RESULTS)/3_place_margin_bad.def
	! cmp -s $< $(TOP_RESULTS)/3_place_margin_bad.def
	! $(CHECK_FLOORPLAN_TOP) $(TOP_RESULTS)/3_place_margin_bad.def > $(TOP_LOGS)/check_floorplan_margin_bad.log
	grep "FAIL margin rows hold only" $(TOP_LOGS)/check_floorplan_margin_bad.log
	$(call plant_unchained_flop,$<,$(TOP_RESULTS)/3_place_unchained_bad.def,u_spine.unchained_flop,321030 146340)
	! $(CHECK_FLOORPLAN_TOP) $(TOP_RESULTS)/3_place_unchained_bad.def > $(TOP_LOGS)/check_floorplan_unchained_bad.log
	grep "FAIL every scan flop on exactly one chain .*u_spine.unchained_flop" $(TOP_LOGS)/check_floorplan_unchained_bad.log
	awk '!done && /^    - spare_g[0-9]+_[A-Za-z0-9]+_[0-9]+ .* FIXED / {sub(/FIXED \( [0-9]+ [0-9]+ \)/, "FIXED ( 300024 1080 )"); done = 1} {print}' \
	  $< > $(TOP_RESULTS)/3_place_spare_margin_bad.def
	! cmp -s $< $(TOP_RESULTS)/3_place_spare_margin_bad.def
	! $(CHECK_FLOORPLAN_TOP) $(TOP_RESULTS)/3_place_spare_margin_bad.def > $(TOP_LOGS)/check_floorplan_spare_margin_bad.log
	grep "FAIL no spare cell in the margin rows" $(TOP_LOGS)/check_floorplan_spare_margin_bad.log

# constraints and taps of the placed top, with the partition's views in use
early-ibw_top: $(TOP_RESULTS)/3_place.def $(IBW_PORT_VIEWS)/ibw_port_typical.lib
	$(SIGNOFF) run signoff/ibw_top.toml --early $< -D port_views=$(IBW_PORT_VIEWS) --out build/signoff_early_top_placed

# tap arrivals of the H-tree, one session a corner with its own libraries
TAPS_LIMIT = 15
top_corner_code = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
top_corner_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(firstword $(sort $(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(call top_corner_code,$(1))_nldm_2*.lib*))))) \
  $(IBW_PORT_VIEWS)/ibw_port_$(1).lib
TAPS_RUN = PLATFORM_DIR=$(ASAP7) TAPS_LIMIT=$(TAPS_LIMIT) TAPS_SDC=constraints/ibw_top.sdc

$(TOP_REPORTS)/htree_taps_%.txt: $(TOP_RESULTS)/4_cts.odb $(TOP_SCRIPTS)/htree_taps.tcl
	$(TAPS_RUN) TAPS_CORNER=$* TAPS_ODB=$(abspath $<) TAPS_REPORT=$(abspath $@) TAPS_LIBS="$(call top_corner_libs,$*)" \
	  $(PNR_EXE) -no_init -exit $(TOP_SCRIPTS)/htree_taps.tcl > $(TOP_LOGS)/htree_taps_$*.log 2>&1 || \
	  { tail -3 $(TOP_LOGS)/htree_taps_$*.log; exit 1; }

htree-taps-ibw_top: $(TOP_REPORTS)/htree_taps_slow.txt $(TOP_REPORTS)/htree_taps_fast.txt
	cat $^

# the report must refuse a tree with one column buffer shrunk
htree-taps-ibw_top-bad: $(TOP_RESULTS)/4_cts.odb
	FAULT_ODB=$(abspath $<) FAULT_OUT=$(abspath $(TOP_RESULTS)/4_cts_fault.odb) \
	  $(PNR_EXE) -no_init -exit $(TOP_SCRIPTS)/htree_fault.tcl > $(TOP_LOGS)/htree_fault.log 2>&1
	! $(TAPS_RUN) TAPS_CORNER=slow TAPS_ODB=$(abspath $(TOP_RESULTS)/4_cts_fault.odb) \
	  TAPS_REPORT=$(abspath $(TOP_REPORTS)/htree_taps_fault.txt) TAPS_LIBS="$(call top_corner_libs,slow)" \
	  $(PNR_EXE) -no_init -exit $(TOP_SCRIPTS)/htree_taps.tcl > $(TOP_LOGS)/htree_taps_fault.log 2>&1
	grep FLW-0973 $(TOP_LOGS)/htree_taps_fault.log

# tap arrivals on the signed-off top, with its extracted parasitics
$(TOP_SIGNED_REPORTS)/htree_taps_routed_%.txt: $(TOP_SIGNED_RESULTS)/6_final.def $(TOP_SCRIPTS)/htree_taps.tcl
	$(TAPS_RUN) TAPS_CORNER=$* TAPS_ODB=$(abspath $(TOP_SIGNED_RESULTS)/6_final.odb) \
	  TAPS_SPEF=$(abspath $(TOP_SIGNED_RESULTS)/6_final.spef) \
	  TAPS_REPORT=$(abspath $@) TAPS_LIBS="$(call top_corner_libs,$*)" \
	  $(PNR_EXE) -no_init -exit $(TOP_SCRIPTS)/htree_taps.tcl > $(@D)/htree_taps_routed_$*.log 2>&1 || \
	  { tail -3 $(@D)/htree_taps_routed_$*.log; exit 1; }

htree-taps-routed-ibw_top: $(TOP_SIGNED_REPORTS)/htree_taps_routed_slow.txt $(TOP_SIGNED_REPORTS)/htree_taps_routed_fast.txt
	cat $^

# the routed clock on M6 and M7
TOP_CLOCK_IMAGE ?= doc/images/ibw_top_clock.png

$(TOP_CLOCK_IMAGE): $(TOP_RESULTS)/6_final.def $(TOP_SCRIPTS)/top_picture_clock.tcl
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(TOP_LEFS)" DEF_FILE=$(abspath $<) \
	  IMAGE_FILE=$(abspath $(TOP_REPORTS)/6_clock.png) IMAGE_WIDTH=1920 \
	  openroad -no_init -no_splash -exit $(TOP_SCRIPTS)/top_picture_clock.tcl
	convert $(TOP_REPORTS)/6_clock.png -resize 960x -colors 16 -strip $@

picture-clock-ibw_top: $(TOP_CLOCK_IMAGE)
