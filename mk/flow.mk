FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8
ASAP7 = $(FLOW_HOME)/platforms/asap7

# inputs and outputs of the partition's layout
IBW_PORT_SYNTH ?= build/ibw_port/synth
PORT_NETLIST ?= $(IBW_PORT_SYNTH)/ibw_port.v
PORT_SDC ?= $(IBW_PORT_SYNTH)/ibw_port.sdc
PORT_FLOORPLAN ?= flow/ibw_port/floorplan.mk
PORT_WORK ?= build/ibw_port/flow
PORT_IMAGE ?= doc/images/ibw_port_placed.png
IBW_PORT_LAYOUT_NETLIST ?= build/ibw_port/layout/ibw_port.v

PORT_RESULTS = $(PORT_WORK)/results/asap7/ibw_port/base
PORT_REPORTS = $(PORT_WORK)/reports/asap7/ibw_port/base
PORT_LOGS = $(PORT_WORK)/logs/asap7/ibw_port/base
PORT_SCRIPTS = flow/scripts
PORT_SETTINGS = flow/ibw_port/config.mk $(PORT_FLOORPLAN)

MACRO_VIEWS = fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
LAYOUT_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(wildcard $(ASAP7)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(foreach macro,$(MACRO_VIEWS),$(ASAP7)/lef/$(macro).lef)

# the platform's list is replaced on the command line, so DFFHQx4 is barred too.
# SLVT is loaded for the clock tree alone and barred until the tree is built
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL

# threshold flavours that the netlist uses, RVT first, and SLVT for the clock tree
PORT_VT = $(strip RVT $(if $(shell grep -ls '_ASAP7_75t_L\b' $(PORT_NETLIST)),LVT) SLVT)

PORT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/ibw_port/config.mk) \
  FLOORPLAN_SETTINGS=$(abspath $(PORT_FLOORPLAN)) \
  WORK_HOME=$(abspath $(PORT_WORK)) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
  ASAP7_USE_VT='$(PORT_VT)'

.PHONY: flow-router settings-ibw_port import-ibw_port floorplan-ibw_port place-ibw_port report-ibw_port \
  picture-ibw_port check-floorplan-ibw_port check-floorplan-ibw_port-bad

flow-router:
	@test -n "$(PNR_EXE)" || { echo "PNR_EXE is not set"; exit 1; }

# both settings files are committed. the outline is locked with the RTL, so
# the netlist gives only the area and utilization comments, and an empty
# PORT_OUTLINE sizes the die from the netlist again
PORT_OUTLINE ?= 150.336 122.580

settings-ibw_port: $(PORT_NETLIST)
	python3 flow/floorplan.py --netlist $(PORT_NETLIST) \
	  --liberty $(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*) \
	    $(foreach macro,$(MACRO_VIEWS),$(ASAP7)/lib/NLDM/$(macro).lib) \
	  --lef $(foreach macro,$(MACRO_VIEWS),$(ASAP7)/lef/$(macro).lef) \
	  $(if $(strip $(PORT_OUTLINE)),--outline $(PORT_OUTLINE)) \
	  --port-out $(PORT_FLOORPLAN) --top-out $(TOP_FLOORPLAN)

# each stage starts again when its inputs, scripts or settings change
$(PORT_RESULTS)/1_synth.odb: $(PORT_NETLIST) $(PORT_SDC) $(PORT_SETTINGS) | flow-router
	mkdir -p $(PORT_RESULTS)
	cp $(PORT_NETLIST) $(PORT_RESULTS)/1_2_yosys.v
	cp $(PORT_SDC) $(PORT_RESULTS)/1_2_yosys.sdc
	$(PORT_FLOW) do-1_synth

$(PORT_RESULTS)/2_1_floorplan.odb: $(PORT_RESULTS)/1_synth.odb $(PORT_SETTINGS) $(PORT_SCRIPTS)/port_floorplan_pre.tcl \
  $(PORT_SCRIPTS)/scan_swap.tcl
	$(PORT_FLOW) do-2_1_floorplan

$(PORT_RESULTS)/2_3_floorplan_tapcell.odb: $(PORT_RESULTS)/2_1_floorplan.odb $(PORT_SCRIPTS)/macro_place.tcl $(PORT_SCRIPTS)/pins.tcl
	$(PORT_FLOW) do-2_2_floorplan_macro do-2_3_floorplan_tapcell

$(PORT_RESULTS)/2_floorplan.odb: $(PORT_RESULTS)/2_3_floorplan_tapcell.odb $(PORT_SCRIPTS)/pdn.tcl
	$(PORT_FLOW) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(PORT_RESULTS)/3_3_place_gp.odb: $(PORT_RESULTS)/2_floorplan.odb $(PORT_SCRIPTS)/port_global_place.tcl \
  $(PORT_SCRIPTS)/spares.tcl $(PORT_SCRIPTS)/scan_stitch.tcl
	$(PORT_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(PORT_RESULTS)/3_place.odb: $(PORT_RESULTS)/3_3_place_gp.odb
	$(PORT_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# figures, the DEF and the netlist of the placed partition
$(PORT_RESULTS)/3_place.def: $(PORT_RESULTS)/3_place.odb $(PORT_SCRIPTS)/report_place.tcl
	mkdir -p $(dir $(IBW_PORT_LAYOUT_NETLIST))
	$(PORT_FLOW) run RUN_SCRIPT=$(abspath $(PORT_SCRIPTS)/report_place.tcl) RUN_LOG_NAME_STEM=3_report \
	  LAYOUT_NETLIST=$(abspath $(IBW_PORT_LAYOUT_NETLIST))
	awk '/^Total /{print "route_usage_pct", $$4 + 0; print "route_overflow", $$NF}' \
	  $(PORT_LOGS)/3_report.log >> $(PORT_REPORTS)/3_place_summary.txt

$(PORT_IMAGE): $(PORT_RESULTS)/3_place.def $(PORT_SCRIPTS)/picture.tcl
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LAYOUT_LEFS)" DEF_FILE=$(abspath $<) \
	  IMAGE_FILE=$(abspath $(PORT_REPORTS)/3_place.png) IMAGE_WIDTH=640 \
	  openroad -no_init -no_splash -exit $(PORT_SCRIPTS)/picture.tcl
	convert $(PORT_REPORTS)/3_place.png -colors 8 -strip $@

import-ibw_port: $(PORT_RESULTS)/1_synth.odb
floorplan-ibw_port: $(PORT_RESULTS)/2_floorplan.odb
place-ibw_port: $(PORT_RESULTS)/3_place.odb
report-ibw_port: $(PORT_RESULTS)/3_place.def
	cat $(PORT_REPORTS)/3_place_summary.txt
picture-ibw_port: $(PORT_IMAGE)

CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --config flow/ibw_port/config.mk --floorplan $(PORT_FLOORPLAN) \
  --lef $(LAYOUT_LEFS) --def

check-floorplan-ibw_port: $(PORT_RESULTS)/3_place.def
	$(CHECK_FLOORPLAN) $<

# a copy of a DEF with one scan flop more, on no chain: $(1) DEF, $(2) copy,
# $(3) flop name, $(4) place in DEF units
define plant_unchained_flop
	awk '/^COMPONENTS [0-9]+ ;$$/ {print "COMPONENTS", $$2 + 1, ";"; \
	  print "    - $(3) SDFHx1_ASAP7_75t_R + PLACED ( $(4) ) N ;"; next} {print}' $(1) > $(2)
	! cmp -s $(1) $(2)
endef

# the check must refuse a bank 1 page macro turned to face away from its pair,
# and a flop on no chain, whether its name has the spare prefix or not: the
# spare flops are chained like the others and have no exemption
check-floorplan-ibw_port-bad: $(PORT_RESULTS)/3_place.def
	awk '!done && index($$0, "g_bank\\[1\\]") && / fakeram_256x64 .* N ;$$/ {sub(/ N ;$$/, " FN ;"); done = 1} {print}' \
	  $< > $(PORT_RESULTS)/3_place_bad.def
	! cmp -s $< $(PORT_RESULTS)/3_place_bad.def
	! $(CHECK_FLOORPLAN) $(PORT_RESULTS)/3_place_bad.def
	$(call plant_unchained_flop,$<,$(PORT_RESULTS)/3_place_unchained_bad.def,u_unchained_flop,75006 5130)
	! $(CHECK_FLOORPLAN) $(PORT_RESULTS)/3_place_unchained_bad.def > $(PORT_LOGS)/check_floorplan_unchained_bad.log
	grep "FAIL every scan flop on exactly one chain .*u_unchained_flop" $(PORT_LOGS)/check_floorplan_unchained_bad.log
	$(call plant_unchained_flop,$<,$(PORT_RESULTS)/3_place_unchained_spare_bad.def,spare_g99_SDFHx1_0,75006 5130)
	! $(CHECK_FLOORPLAN) $(PORT_RESULTS)/3_place_unchained_spare_bad.def > $(PORT_LOGS)/check_floorplan_unchained_spare_bad.log
	grep "FAIL every spare flop on a chain" $(PORT_LOGS)/check_floorplan_unchained_spare_bad.log

# from the clock tree on the delay cells (HB*) are free for hold repair; the
# platform's list bars them with every other cell of the xp drives
BACKEND_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* INV*xp*_ASAP7* MAJ*xp*_ASAP7* N*xp*_ASAP7* \
  O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4* $(SLVT_BARRED)

# of the SLVT cells only the clock tree's buffers stay free. the list cannot
# hold them to the clock nets, so the repairs from the tree on insert them too
CLOCK_TREE_CELLS = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
SLVT_BARRED = $(filter-out $(CLOCK_TREE_CELLS),$(shell awk '$$1 == "MACRO" {print $$2}' $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef))

BACKEND_THREADS ?= 4

PORT_BACKEND = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/ibw_port/config.mk) \
  FLOORPLAN_SETTINGS=$(abspath $(PORT_FLOORPLAN)) \
  WORK_HOME=$(abspath $(PORT_WORK)) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(BACKEND_THREADS) \
  DONT_USE_CELLS='$(BACKEND_DONT_USE)' \
  ASAP7_USE_VT='$(PORT_VT)'

PORT_VIEWS ?= build/ibw_port/views
PORT_CORNERS = slow typical fast

.PHONY: cts-ibw_port grt-ibw_port route-ibw_port final-ibw_port gds-ibw_port views-ibw_port

$(PORT_RESULTS)/4_cts.odb: $(PORT_RESULTS)/3_place.odb $(PORT_SCRIPTS)/port_cts_pre.tcl $(PORT_SCRIPTS)/gate_place.tcl $(PORT_SCRIPTS)/port_cts_post.tcl $(PORT_SCRIPTS)/slvt_repair.tcl \
  $(PORT_SCRIPTS)/port_hold_margins.tcl constraints/ibw_port.sdc
	$(PORT_BACKEND) do-4_1_cts do-4_cts

$(PORT_RESULTS)/5_1_grt.odb: $(PORT_RESULTS)/4_cts.odb $(PORT_SCRIPTS)/port_route.tcl $(PORT_SCRIPTS)/port_grt_post.tcl \
  $(PORT_SCRIPTS)/port_hold_margins.tcl
	$(PORT_BACKEND) do-5_1_grt

$(PORT_RESULTS)/5_route.odb: $(PORT_RESULTS)/5_1_grt.odb $(PORT_SCRIPTS)/route_post.tcl
	$(PORT_BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(PORT_RESULTS)/6_final.def: $(PORT_RESULTS)/5_route.odb $(PORT_SCRIPTS)/port_final_report.tcl
	$(PORT_BACKEND) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	cat $(PORT_REPORTS)/6_final_summary.txt

$(PORT_RESULTS)/6_final.gds: $(PORT_RESULTS)/6_final.def
	$(PORT_BACKEND) do-gds

# one session for each corner with only its libraries loaded, from the
# constraints without the driving cells, which the models would count into
# every arc
$(PORT_VIEWS)/ibw_port.sdc: constraints/ibw_port.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(PORT_VIEWS)/ibw_port_%.lib: $(PORT_RESULTS)/6_final.def $(PORT_VIEWS)/ibw_port.sdc $(PORT_SCRIPTS)/port_views.tcl
	$(PORT_BACKEND) run RUN_SCRIPT=$(abspath $(PORT_SCRIPTS)/port_views.tcl) RUN_LOG_NAME_STEM=7_views_$* \
	  CORNERS=$* VIEW_SDC=$(abspath $(PORT_VIEWS)/ibw_port.sdc) VIEW_DIR=$(abspath $(PORT_VIEWS))

$(PORT_VIEWS)/ibw_port.lef: $(PORT_VIEWS)/ibw_port_slow.lib

cts-ibw_port: $(PORT_RESULTS)/4_cts.odb
grt-ibw_port: $(PORT_RESULTS)/5_1_grt.odb
route-ibw_port: $(PORT_RESULTS)/5_route.odb
final-ibw_port: $(PORT_RESULTS)/6_final.def
gds-ibw_port: $(PORT_RESULTS)/6_final.gds
views-ibw_port: $(foreach corner,$(PORT_CORNERS),$(PORT_VIEWS)/ibw_port_$(corner).lib) $(PORT_VIEWS)/ibw_port.lef
