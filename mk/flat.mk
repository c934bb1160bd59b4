# flat timing of both levels
FLAT_WORK ?= build/flat
FLAT_TOP_RESULTS ?= $(TOP_SIGNED_RESULTS)
FLAT_PORT_RESULTS ?= build/ibw_port/flow/results/asap7/ibw_port/base

# the flows' netlists and parasitics by default. FLAT_TOP_SIGNOFF or
# FLAT_PORT_SIGNOFF names the output folder of a whole sign-off run, whose
# netlist and corner parasitics are then read in their place
FLAT_TOP_SIGNOFF ?=
FLAT_PORT_SIGNOFF ?=
ifeq ($(FLAT_TOP_SIGNOFF),)
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF_slow ?= $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_TOP_SPEF_fast ?= $(FLAT_TOP_RESULTS)/6_final.spef
else
FLAT_TOP_NETLIST ?= $(FLAT_TOP_SIGNOFF)/layout/final.v
FLAT_TOP_SPEF_slow ?= $(FLAT_TOP_SIGNOFF)/parasitics/SS.spef
FLAT_TOP_SPEF_fast ?= $(FLAT_TOP_SIGNOFF)/parasitics/FF.spef
endif
ifeq ($(FLAT_PORT_SIGNOFF),)
FLAT_PORT_NETLIST ?= $(FLAT_PORT_RESULTS)/6_final.v
FLAT_PORT_SPEF_slow ?= $(FLAT_PORT_RESULTS)/6_final.spef
FLAT_PORT_SPEF_fast ?= $(FLAT_PORT_RESULTS)/6_final.spef
else
FLAT_PORT_NETLIST ?= $(FLAT_PORT_SIGNOFF)/layout/final.v
FLAT_PORT_SPEF_slow ?= $(FLAT_PORT_SIGNOFF)/parasitics/SS.spef
FLAT_PORT_SPEF_fast ?= $(FLAT_PORT_SIGNOFF)/parasitics/FF.spef
endif

FLAT_MODES = func shift
FLAT_CORNERS = slow fast
FLAT_PATHS ?= 10
FLAT_INSERTION_LIMIT ?= 595
FLAT_SKEW_LIMIT ?= 100

# cells of every threshold flavour at the corner, then the memories, whose
# typical view serves both corners
FLAT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
flat_corner_code = $(if $(filter slow,$(1)),SS,FF)
flat_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(firstword $(sort $(wildcard $(FLAT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(call flat_corner_code,$(1))_nldm_2*.lib*))))) \
  $(addprefix $(FLAT_LIB_DIR)/,fakeram_256x64.lib fakeregfile_128x64.lib fakeregfile_64x64.lib)

# the memories sit in the partition, so the top's constraints lack their
# derate, which is taken from the partition's constraints
FLAT_MEMORY_SDC = $(FLAT_WORK)/memory_derate.sdc

$(FLAT_MEMORY_SDC): constraints/ibw_port.sdc
	mkdir -p $(@D)
	grep -e '^set memories' -e 'set_timing_derate -cell_delay' $< > $@
	test $$(wc -l < $@) -eq 3

# one session: $(1) mode, $(2) corner, $(3) timing or latency, $(4) report
# stem, $(5) variables to override, such as FLAT_TOP_NETLIST=file
define flat_run
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CHECK=$(3) FLAT_REPORT=$(FLAT_WORK)/$(4).txt \
	FLAT_LIBS="$(strip $(call flat_libs,$(2)))" \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) \
	FLAT_PORT_NETLIST=$(FLAT_PORT_NETLIST) FLAT_PORT_SPEF=$(FLAT_PORT_SPEF_$(2)) \
	FLAT_SDC="constraints/ibw_top_$(1).sdc $(FLAT_MEMORY_SDC)" FLAT_PARTITIONS=8 FLAT_PATHS=$(FLAT_PATHS) \
	FLAT_INSERTION_LIMIT=$(FLAT_INSERTION_LIMIT) FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) $(5) \
	$(PNR_EXE) -no_init -exit scripts/flat_timing.tcl > $(FLAT_WORK)/$(4).log 2>&1
endef

# every session runs before the verdict, and one that stops early shows its error
flat_verdict = grep -h "^Error" $(FLAT_WORK)/$(1).log || true; sed -n '/^check /,/^$$/p;/^paths /,/^$$/p;/^level /,$$p' $(FLAT_WORK)/$(1).txt 2>/dev/null

.PHONY: flat-timing flat-timing-bad clock-latency clock-latency-bad

flat-timing: $(FLAT_MEMORY_SDC) scripts/flat_timing.tcl scripts/spef_coverage.py | flow-router
	status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  echo "== $(mode) $(corner)"; \
	  $(call flat_run,$(mode),$(corner),timing,timing_$(mode)_$(corner)) || status=1; \
	  $(call flat_verdict,timing_$(mode)_$(corner)); )) \
	exit $$status

clock-latency: $(FLAT_MEMORY_SDC) scripts/flat_timing.tcl scripts/spef_coverage.py | flow-router
	status=0; \
	$(foreach corner,$(FLAT_CORNERS),\
	  echo "== func $(corner)"; \
	  $(call flat_run,func,$(corner),latency,latency_func_$(corner)) || status=1; \
	  $(call flat_verdict,latency_func_$(corner)); ) \
	exit $$status

# each bad input must stop the check with its own message
FLAT_BAD = $(FLAT_WORK)/bad

flat-timing-bad: $(FLAT_MEMORY_SDC) scripts/flat_timing.tcl scripts/spef_coverage.py | flow-router
	mkdir -p $(FLAT_BAD)
	@echo "the top's parasitics read as the partition's"
	! $(call flat_run,func,slow,timing,bad/wrong_spef,FLAT_PORT_SPEF=$(FLAT_TOP_SPEF_slow))
	grep "describes ibw_top, not ibw_port" $(FLAT_BAD)/wrong_spef.log
	@echo "the partition's parasitics without their first net"
	awk '!done && /^\*D_NET/ {skip = 1} !skip {print} skip && /^\*END/ {skip = 0; done = 1}' \
	  $(FLAT_PORT_SPEF_slow) > $(FLAT_BAD)/ibw_port_short.spef
	test $$(grep -c '^\*D_NET' $(FLAT_BAD)/ibw_port_short.spef) -eq $$(( $$(grep -c '^\*D_NET' $(FLAT_PORT_SPEF_slow)) - 1 ))
	! $(call flat_run,func,slow,timing,bad/short_spef,FLAT_PORT_SPEF=$(FLAT_BAD)/ibw_port_short.spef)
	grep "parasitics incomplete" $(FLAT_BAD)/short_spef.log
	@echo "a partition cell of no library"
	awk '!done && /^ *BUFx2_ASAP7_75t_R / {sub(/BUFx2_ASAP7_75t_R/, "BUFx2_ASAP7_75t_X"); done = 1} {print}' \
	  $(FLAT_PORT_NETLIST) > $(FLAT_BAD)/ibw_port_unlinked.v
	! cmp -s $(FLAT_PORT_NETLIST) $(FLAT_BAD)/ibw_port_unlinked.v
	! $(call flat_run,func,slow,timing,bad/unlinked,FLAT_PORT_NETLIST=$(FLAT_BAD)/ibw_port_unlinked.v)
	grep "instances are not linked to a library cell" $(FLAT_BAD)/unlinked.log
	@echo "a spine flop with its clock pin tied low"
	sed "0,/\.CLK(clknet_leaf_[0-9]*_spine_clock_[a-z]*)/s//.CLK(1'b0)/" $(FLAT_TOP_NETLIST) > $(FLAT_BAD)/ibw_top_unclocked.v
	! cmp -s $(FLAT_TOP_NETLIST) $(FLAT_BAD)/ibw_top_unclocked.v
	! $(call flat_run,func,slow,timing,bad/unclocked,FLAT_TOP_NETLIST=$(FLAT_BAD)/ibw_top_unclocked.v)
	grep "registers without a clock" $(FLAT_BAD)/unclocked.log
	@echo "the core clock 200 ps shorter in a copy of the constraints"
	awk '/^create_clock -name clk -period [0-9.]+ / {period = $$5; sub(/-period [0-9.]+/, "-period " period - 200); found = 1} \
	  {print} END {exit !found}' constraints/ibw_top.sdc > $(FLAT_BAD)/ibw_top.sdc
	sed 's|^source constraints/ibw_top.sdc$$|source $(FLAT_BAD)/ibw_top.sdc|' constraints/ibw_top_func.sdc > $(FLAT_BAD)/ibw_top_func.sdc
	test "$$(awk '/^create_clock -name clk / {print $$5 + 200}' $(FLAT_BAD)/ibw_top.sdc)" = \
	  "$$(awk '/^create_clock -name clk / {print $$5}' constraints/ibw_top.sdc)"
	grep -q "^source $(FLAT_BAD)/ibw_top.sdc" $(FLAT_BAD)/ibw_top_func.sdc
	! $(call flat_run,func,slow,timing,bad/short_period,FLAT_SDC="$(FLAT_BAD)/ibw_top_func.sdc $(FLAT_MEMORY_SDC)")
	awk '$$1 == "spine" && $$4 == "setup" && $$5 < 0 {print; found = 1} END {exit !found}' $(FLAT_BAD)/short_period.txt

# the column buffer that clocks u_port3 and u_port7 shrunk in a copy of the top
clock-latency-bad: $(FLAT_MEMORY_SDC) scripts/flat_timing.tcl scripts/spef_coverage.py | flow-router
	mkdir -p $(FLAT_BAD)
	sed 's/^\( *\)BUFx12f_ASAP7_75t_SL htree_column_3 /\1HB4xp67_ASAP7_75t_R htree_column_3 /' \
	  $(FLAT_TOP_NETLIST) > $(FLAT_BAD)/ibw_top_slow_column.v
	! cmp -s $(FLAT_TOP_NETLIST) $(FLAT_BAD)/ibw_top_slow_column.v
	! $(call flat_run,func,slow,latency,bad/slow_column,FLAT_TOP_NETLIST=$(FLAT_BAD)/ibw_top_slow_column.v)
	sed -n '/^level /,$$p' $(FLAT_BAD)/slow_column.txt
	grep "skew .* over $(FLAT_SKEW_LIMIT) ps" $(FLAT_BAD)/slow_column.log
