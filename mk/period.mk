# failing endpoints by path group at a given core period, for the partition
# alone, the top alone and the flat tile, at SS with the flows' netlists and
# parasitics, at SS unless GROUPS_CORNER=fast. GROUPS_PERIOD replaces the period of clk in copies of the
# functional constraints; left empty, the constraints keep their own
GROUPS_PERIOD ?=
GROUPS_WORK ?= build/period
GROUPS_PORT_RESULTS ?= $(PORT_RESULTS)
GROUPS_TOP_RESULTS ?= $(TOP_RESULTS)
GROUPS_PORT_VIEWS ?= $(IBW_PORT_VIEWS)
GROUPS_CORNER ?= slow
GROUPS_LIBS = $(call flat_libs,$(GROUPS_CORNER))

# the copy keeps every line but the period of clk, and the clock must be
# found, so that a renamed clock stops the run instead of timing 2.0's period
define groups_sdc
	mkdir -p $(GROUPS_WORK)
	awk -v period="$(GROUPS_PERIOD)" '/^create_clock -name clk -period/ && period != "" {sub(/-period [0-9.]+/, "-period " period); found = 1} \
	  {print} END {exit !(found || period == "")}' $(1) > $(2)
endef

.PHONY: period-groups

period-groups: scripts/period_groups.tcl | flow-router
	$(call groups_sdc,constraints/ibw_port.sdc,$(GROUPS_WORK)/ibw_port.sdc)
	sed 's|^source constraints/ibw_port.sdc$$|source $(GROUPS_WORK)/ibw_port.sdc|' constraints/ibw_port_func.sdc > $(GROUPS_WORK)/ibw_port_func.sdc
	$(call groups_sdc,constraints/ibw_top.sdc,$(GROUPS_WORK)/ibw_top.sdc)
	sed 's|^source constraints/ibw_top.sdc$$|source $(GROUPS_WORK)/ibw_top.sdc|' constraints/ibw_top_func.sdc > $(GROUPS_WORK)/ibw_top_func.sdc
	grep -q '^source $(GROUPS_WORK)/ibw_port.sdc' $(GROUPS_WORK)/ibw_port_func.sdc
	grep -q '^source $(GROUPS_WORK)/ibw_top.sdc' $(GROUPS_WORK)/ibw_top_func.sdc
	grep -e '^set memories' -e 'set_timing_derate -cell_delay' constraints/ibw_port.sdc > $(GROUPS_WORK)/memory_derate.sdc
	GROUPS_SCOPE=port GROUPS_REPORT=$(GROUPS_WORK)/port.txt GROUPS_PINS=$(GROUPS_WORK)/port_pins.tsv GROUPS_LIBS="$(GROUPS_LIBS)" \
	  GROUPS_PORT_NETLIST=$(GROUPS_PORT_RESULTS)/6_final.v GROUPS_PORT_SPEF=$(GROUPS_PORT_RESULTS)/6_final.spef \
	  GROUPS_SDC=$(GROUPS_WORK)/ibw_port_func.sdc \
	  $(PNR_EXE) -no_init -exit scripts/period_groups.tcl > $(GROUPS_WORK)/port.log 2>&1
	GROUPS_SCOPE=top GROUPS_REPORT=$(GROUPS_WORK)/top.txt GROUPS_LIBS="$(GROUPS_LIBS) $(GROUPS_PORT_VIEWS)/ibw_port_$(GROUPS_CORNER).lib" \
	  GROUPS_TOP_NETLIST=$(GROUPS_TOP_RESULTS)/6_final.v GROUPS_TOP_SPEF=$(GROUPS_TOP_RESULTS)/6_final.spef \
	  GROUPS_SDC=$(GROUPS_WORK)/ibw_top_func.sdc \
	  $(PNR_EXE) -no_init -exit scripts/period_groups.tcl > $(GROUPS_WORK)/top.log 2>&1
	GROUPS_SCOPE=flat GROUPS_REPORT=$(GROUPS_WORK)/flat.txt GROUPS_PINS=$(GROUPS_WORK)/flat_pins.tsv GROUPS_LIBS="$(GROUPS_LIBS)" \
	  GROUPS_PORT_NETLIST=$(GROUPS_PORT_RESULTS)/6_final.v GROUPS_PORT_SPEF=$(GROUPS_PORT_RESULTS)/6_final.spef \
	  GROUPS_TOP_NETLIST=$(GROUPS_TOP_RESULTS)/6_final.v GROUPS_TOP_SPEF=$(GROUPS_TOP_RESULTS)/6_final.spef \
	  GROUPS_SDC="$(GROUPS_WORK)/ibw_top_func.sdc $(GROUPS_WORK)/memory_derate.sdc" \
	  $(PNR_EXE) -no_init -exit scripts/period_groups.tcl > $(GROUPS_WORK)/flat.log 2>&1
	sed -n '/^setup\|^hold/,/^$$/p' $(GROUPS_WORK)/port.txt $(GROUPS_WORK)/top.txt $(GROUPS_WORK)/flat.txt
