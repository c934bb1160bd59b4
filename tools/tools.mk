GATESYN ?= gatesyn
EQCHECK ?= eqcheck
LAYPNR ?= laypnr
POPPY ?= poppy

# the router runs the flow's stages in place of openroad
PNR_EXE ?= $(shell command -v $(LAYPNR))

# the top's repairs after the tree and at global route close every end
# within reach. Without it the router's repair stops short of the others
# when one end misses by more than 4% of the period, as a scan input path
# to a partition did on the router's estimates (-46 ps at global route),
# which extraction then showed met; the descriptor merge then kept -25 ps
TOP_ROUTER_SETTINGS = ROUTER_REPAIR_TCL=$(abspath tools/router_repair.tcl) \
  PRE_GLOBAL_ROUTE_TCL=$(abspath tools/router_repair.tcl)

# netlist of a DEF, given LEF_FILES, DEF_FILE and NETLIST_FILE
DEF_NETLIST = $(LAYPNR) -no_init -exit $(abspath tools/def_netlist.tcl)

FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

SYNTH_THREADS ?= 4
EQCHECK_THREADS ?= 4
SYNTH_VT ?= RVT LVT

# libraries, slow corner cells first and memories last
SYNTH_CELL_LIBS := $(foreach vt,$(SYNTH_VT),$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SYNTH_MACRO_LIBS := $(addprefix $(ASAP7_LIB_DIR)/,fakeram_256x64.lib fakeregfile_128x64.lib fakeregfile_64x64.lib)

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
IBW_PORT_FILES := $(call design_files,ibw_port)
IBW_TOP_FILES := $(call design_files,ibw_top)

IBW_PORT_SYNTH ?= build/ibw_port/synth
IBW_TOP_SYNTH ?= build/ibw_top/synth
EQCHECK_DIR ?= build/eq

# eqcheck refuses paths through links, so it runs under the real build folder
EQCHECK_REAL = $(realpath $(dir $(EQCHECK_DIR)))/$(notdir $(EQCHECK_DIR))

.PHONY: synth-ibw_port synth-ibw_top equivalence-ibw_port equivalence-ibw_port-layout

# synthesis of the partition
synth-ibw_port: $(IBW_PORT_SYNTH)/ibw_port.v

$(IBW_PORT_SYNTH)/ibw_port.v: $(IBW_PORT_FILES) constraints/ibw_port.sdc tools/synth.tcl designs/ibw_port.json
	rm -rf $(@D)/stages
	mkdir -p $(@D)
	SYNTH_TOP=ibw_port SYNTH_OUT=$(@D) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)" SYNTH_BLACKBOXES="" \
	SYNTH_FILES="$(IBW_PORT_FILES)" SYNTH_SDC=constraints/ibw_port.sdc \
	$(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	cp constraints/ibw_port.sdc $(@D)/ibw_port.sdc
	grep -h "FLOW-040" $(@D)/synth.log
	cat $(@D)/summary.txt

# synthesis of the top, with the spine flat and the partitions as black boxes
IBW_TOP_EXTRA_LIBS ?=

synth-ibw_top: $(IBW_TOP_SYNTH)/ibw_top.v

$(IBW_TOP_SYNTH)/ibw_top.v: $(IBW_TOP_FILES) constraints/ibw_top.sdc tools/synth.tcl designs/ibw_top.json
	rm -rf $(@D)/stages
	mkdir -p $(@D)
	SYNTH_TOP=ibw_top SYNTH_OUT=$(@D) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(SYNTH_CELL_LIBS) $(IBW_TOP_EXTRA_LIBS)" SYNTH_BLACKBOXES="ibw_port" \
	SYNTH_FILES="$(IBW_TOP_FILES)" SYNTH_SDC=constraints/ibw_top.sdc \
	$(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	cp constraints/ibw_top.sdc $(@D)/ibw_top.sdc
	grep -h "FLOW-040" $(@D)/synth.log
	cat $(@D)/summary.txt

# equivalence of a partition netlist with its rtl, memories compared at their pins
EQCHECK_LIBS := $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)
EQCHECK_LIBERTY = $(shell printf "'%s', " $(EQCHECK_LIBS) | sed 's/, $$//')

# $(1) job folder, $(2) job template, $(3) ports off the reference
define eqcheck_job
	rm -rf $(1)
	mkdir -p $(1)/in
	$(GATESYN) ref --top ibw_port $(addprefix --lib ,$(EQCHECK_LIBS)) $(addprefix --remove-port ,$(3)) \
	  -o $(1)/in/ref.v --findings $(1)/in/findings.txt $(IBW_PORT_FILES) > $(1)/ref.log 2>&1 || (tail -20 $(1)/ref.log; exit 1)
	cp -r $(IBW_PORT_SYNTH)/stages $(1)/in/stages
	sed -e "s|@LIBERTY@|$(EQCHECK_LIBERTY)|" -e "s|@THREADS@|$(EQCHECK_THREADS)|" $(2) > $(1)/job.yaml
	cut -f1 -d' ' $(1)/in/findings.txt | sort | uniq -c
endef

equivalence-ibw_port: $(IBW_PORT_SYNTH)/ibw_port.v
	$(call eqcheck_job,$(EQCHECK_REAL)/ibw_port,tools/eqcheck_synth.yaml,)
	cp $(IBW_PORT_SYNTH)/ibw_port.v $(EQCHECK_REAL)/ibw_port/in/net.v
	cd $(EQCHECK_REAL)/ibw_port && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep "Verdict" eqcheck.out; exit $$status

# the placed netlist, in functional mode with the scan outputs taken off both sides
IBW_PORT_PLACED_DEF ?= build/ibw_port/flow/results/asap7/ibw_port/base/3_place.def
LAYOUT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x64.lef fakeregfile_128x64.lef fakeregfile_64x64.lef)

equivalence-ibw_port-layout: $(IBW_PORT_SYNTH)/ibw_port.v $(IBW_PORT_PLACED_DEF)
	$(call eqcheck_job,$(EQCHECK_REAL)/ibw_port_layout,tools/eqcheck_layout.yaml,scan_out)
	LEF_FILES="$(LAYOUT_LEFS)" DEF_FILE=$(IBW_PORT_PLACED_DEF) NETLIST_FILE=$(EQCHECK_REAL)/ibw_port_layout/placed.v \
	  $(LAYPNR) -no_init -exit tools/def_netlist.tcl > $(EQCHECK_REAL)/ibw_port_layout/netlist.log 2>&1
	python3 tools/remove_ports.py $(EQCHECK_REAL)/ibw_port_layout/placed.v $(EQCHECK_REAL)/ibw_port_layout/in/net.v --port scan_out
	cd $(EQCHECK_REAL)/ibw_port_layout && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep "Verdict" eqcheck.out; exit $$status

# four-state simulation: $(1) file list, $(2) top, $(3) work folder
SIM_THREADS ?= 3
SIM_FOUR_STATE = $(POPPY) sim --threads $(SIM_THREADS) --cache $(3)/cache -f $(1) --top $(2)

