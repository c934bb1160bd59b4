# repair buffers of both levels by the paths and nets they serve, with the
# hold slack at FF as the flow saw it after global routing, routed, and
# flat in the tile
BUFFER_WORK ?= build/buffers
BUFFER_PORT_RESULTS ?= build/ibw_port/flow/results/asap7/ibw_port/base
BUFFER_TOP_RESULTS ?= build/ibw_top/flow/results/asap7/ibw_top/base

BUFFER_PORT_DEF ?= $(BUFFER_PORT_RESULTS)/6_final.def
BUFFER_TOP_DEF ?= $(BUFFER_TOP_RESULTS)/6_final.def
BUFFER_PORT_GRT ?= $(BUFFER_PORT_RESULTS)/5_1_grt.odb
BUFFER_TOP_GRT ?= $(BUFFER_TOP_RESULTS)/5_1_grt.odb
BUFFER_PORT_SDC ?= $(BUFFER_PORT_RESULTS)/5_1_grt.sdc
BUFFER_TOP_SDC ?= $(BUFFER_TOP_RESULTS)/5_1_grt.sdc
BUFFER_PORT_NETLIST ?= $(BUFFER_PORT_RESULTS)/6_final.v
BUFFER_TOP_NETLIST ?= $(BUFFER_TOP_RESULTS)/6_final.v
BUFFER_PORT_SPEF ?= $(BUFFER_PORT_RESULTS)/6_final.spef
BUFFER_TOP_SPEF ?= $(BUFFER_TOP_RESULTS)/6_final.spef
BUFFER_PORT_VIEW ?= build/ibw_port/views/ibw_port_fast.lib
BUFFER_PORT_LEF ?= build/ibw_port/views/ibw_port.lef
BUFFER_FLAT_SDC ?= constraints/ibw_top.sdc
BUFFER_NEAR ?= 40

BUFFER_LIBS = $(strip $(call flat_libs,fast))
BUFFER_LEFS = $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(addprefix $(ASAP7)/lef/,fakeram_256x64.lef fakeregfile_128x64.lef fakeregfile_64x64.lef)
BUFFER_INPUTS = $(BUFFER_PORT_DEF) $(BUFFER_TOP_DEF) $(BUFFER_PORT_GRT) $(BUFFER_TOP_GRT) $(BUFFER_PORT_SDC) \
  $(BUFFER_TOP_SDC) $(BUFFER_PORT_NETLIST) $(BUFFER_TOP_NETLIST) $(BUFFER_PORT_SPEF) $(BUFFER_TOP_SPEF) \
  $(BUFFER_PORT_VIEW) $(BUFFER_PORT_LEF)

# one timer session: $(1) stem, $(2) settings
define buffer_session
	BUFFER_OUT=$(abspath $(BUFFER_WORK)) BUFFER_STEM=$(1) $(2) \
	  $(PNR_EXE) -no_init -threads 1 -exit flow/scripts/buffer_timing.tcl > $(BUFFER_WORK)/$(1).log 2>&1 \
	  || (tail -20 $(BUFFER_WORK)/$(1).log; exit 1)
endef

# the tile with the routed partition read under each of its eight copies
BUFFER_FLAT_SPEFS = . $(BUFFER_TOP_SPEF) $(foreach index,0 1 2 3 4 5 6 7,u_port$(index) $(BUFFER_PORT_SPEF))

.PHONY: buffer-classes

# the layouts are never prerequisites here, so that this target cannot
# start a layout stage in the build it reads. The flow writes its
# constraints with the slow library's name on the driving cells, which a
# session of the fast libraries cannot find, so that name is dropped
buffer-classes: flow/scripts/buffer_timing.tcl scripts/buffer_classes.py constraints/ibw_port.sdc | flow-router
	for file in $(BUFFER_INPUTS); do test -s $$file || { echo "cannot read $$file"; exit 1; }; done
	mkdir -p $(BUFFER_WORK)
	sed 's/-library [^ ]* //' $(BUFFER_PORT_SDC) > $(BUFFER_WORK)/port_flow.sdc
	sed 's/-library [^ ]* //' $(BUFFER_TOP_SDC) > $(BUFFER_WORK)/top_flow.sdc
	grep -e '^set memories' -e 'set_timing_derate -cell_delay' constraints/ibw_port.sdc > $(BUFFER_WORK)/memory_derate.sdc
	test $$(wc -l < $(BUFFER_WORK)/memory_derate.sdc) -eq 3
	$(call buffer_session,port_grt,BUFFER_DESIGN=ibw_port BUFFER_LIBS="$(BUFFER_LIBS)" BUFFER_DB=$(BUFFER_PORT_GRT) \
	  BUFFER_SDC=$(abspath $(BUFFER_WORK)/port_flow.sdc) BUFFER_PARASITICS=global_routing \
	  BUFFER_RC=$(ASAP7)/setRC.tcl BUFFER_THROUGH="hold*" BUFFER_STARTS_BELOW=1000)
	$(call buffer_session,port_routed,BUFFER_DESIGN=ibw_port BUFFER_LIBS="$(BUFFER_LIBS)" \
	  BUFFER_NETLISTS=$(BUFFER_PORT_NETLIST) BUFFER_SPEFS=". $(BUFFER_PORT_SPEF)" \
	  BUFFER_SDC=$(abspath $(BUFFER_WORK)/port_flow.sdc) BUFFER_PARASITICS=spef BUFFER_THROUGH="hold*" \
	  BUFFER_STARTS_BELOW=1000)
	$(call buffer_session,top_grt,BUFFER_DESIGN=ibw_top BUFFER_LIBS="$(BUFFER_LIBS) $(BUFFER_PORT_VIEW)" \
	  BUFFER_DB=$(BUFFER_TOP_GRT) BUFFER_SDC=$(abspath $(BUFFER_WORK)/top_flow.sdc) BUFFER_PARASITICS=global_routing \
	  BUFFER_RC=$(ASAP7)/setRC.tcl BUFFER_THROUGH="hold*" BUFFER_STARTS_BELOW=1000)
	$(call buffer_session,top_routed,BUFFER_DESIGN=ibw_top BUFFER_LIBS="$(BUFFER_LIBS) $(BUFFER_PORT_VIEW)" \
	  BUFFER_NETLISTS=$(BUFFER_TOP_NETLIST) BUFFER_SPEFS=". $(BUFFER_TOP_SPEF)" \
	  BUFFER_SDC=$(abspath $(BUFFER_WORK)/top_flow.sdc) BUFFER_PARASITICS=spef BUFFER_THROUGH="hold*" \
	  BUFFER_STARTS_BELOW=1000)
	$(call buffer_session,flat,BUFFER_DESIGN=ibw_top BUFFER_LIBS="$(BUFFER_LIBS)" \
	  BUFFER_NETLISTS="$(BUFFER_PORT_NETLIST) $(BUFFER_TOP_NETLIST)" BUFFER_SPEFS="$(BUFFER_FLAT_SPEFS)" \
	  BUFFER_SDC="$(BUFFER_FLAT_SDC) $(abspath $(BUFFER_WORK)/memory_derate.sdc)" BUFFER_PARASITICS=spef \
	  BUFFER_BOUNDARY="u_port*/*")
	python3 scripts/buffer_classes.py --def $(BUFFER_PORT_DEF) --lef $(BUFFER_LEFS) --level partition \
	  --through $(BUFFER_WORK)/port_grt.through.tsv --starts $(BUFFER_WORK)/port_routed.starts.tsv \
	  --grt-endpoints $(BUFFER_WORK)/port_grt.endpoints.tsv --final-endpoints $(BUFFER_WORK)/port_routed.endpoints.tsv \
	  --flat-endpoints $(BUFFER_WORK)/flat.endpoints.tsv --flat-boundary $(BUFFER_WORK)/flat.boundary.tsv \
	  --near $(BUFFER_NEAR) --out $(BUFFER_WORK)/ibw_port
	python3 scripts/buffer_classes.py --def $(BUFFER_TOP_DEF) --lef $(BUFFER_LEFS) $(BUFFER_PORT_LEF) --level top \
	  --through $(BUFFER_WORK)/top_grt.through.tsv --starts $(BUFFER_WORK)/top_routed.starts.tsv \
	  --grt-endpoints $(BUFFER_WORK)/top_grt.endpoints.tsv --final-endpoints $(BUFFER_WORK)/top_routed.endpoints.tsv \
	  --flat-endpoints $(BUFFER_WORK)/flat.endpoints.tsv --near $(BUFFER_NEAR) --out $(BUFFER_WORK)/ibw_top
