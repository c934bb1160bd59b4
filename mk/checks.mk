CHECKS_BUILD ?= build/checks
CHECK_THREADS ?= 2

# netlists under check; the routed ones are given on the command line
CHECK_PORT_NETLIST ?= build/ibw_port/layout/ibw_port.v
CHECK_TOP_NETLIST ?= build/ibw_top/layout/ibw_top.v

CHECK_ASAP7 = $(FLOW_HOME)/platforms/asap7
CHECK_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
  $(wildcard $(CHECK_ASAP7)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
CHECK_LEFS = $(foreach vt,R L SL,$(CHECK_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,$(CHECK_ASAP7)/lef/$(macro).lef)
CHECK_MACRO_MODELS = $(wildcard rtl/macros/*.v)

.PHONY: checks checks-bad check-scan-ibw_port check-scan-ibw_port-bad check-scan-ibw_top check-scan-ibw_top-bad \
  check-xstate check-xstate-bad check-cell-mix-ibw_port check-cell-mix-ibw_top check-cell-mix-bad

checks: check-scan-ibw_port check-xstate check-cell-mix-ibw_port
checks-bad: check-scan-ibw_port-bad check-xstate-bad check-cell-mix-bad

# scan shift through every chain; the model is compiled without optimization,
# which takes a third of the time and still shifts in under a second
SCAN_CYCLES ?= 3000
SCAN_OPTIONS = --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module ibw_scan_tb \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# the netlists are copied under their position, since sign-off names every
# level's netlist final.v
scan_copies = $(foreach index,$(shell seq $(words $(2))),$(1)/netlist$(index).v)

# $(1) work folder, $(2) netlists, $(3) simulator defines
define scan_shift
	@for file in $(2); do test -f $$file || { echo "missing netlist $$file"; exit 1; }; done
	mkdir -p $(1)
	index=0; for file in $(2); do index=$$((index + 1)); \
	  python3 scripts/rename_clashing_nets.py $$file $(1)/netlist$$index.v || exit 1; done
	python3 scripts/cell_models.py --liberty $(CHECK_LIBERTY) --netlist $(call scan_copies,$(1),$(2)) \
	  --models $(CHECK_MACRO_MODELS) --output $(1)/cells.v
	verilator $(SCAN_OPTIONS) $(3) -Mdir $(1)/obj tests/ibw_scan_tb.sv $(call scan_copies,$(1),$(2)) \
	  $(1)/cells.v $(CHECK_MACRO_MODELS) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
	timeout 300 $(1)/obj/Vibw_scan_tb +cycles=$(SCAN_CYCLES) +dump=$(1)/shift.txt +verilator+rand+reset+2 \
	  > $(1)/simulation.log 2>&1 || { tail -20 $(1)/simulation.log; exit 1; }
	python3 scripts/scan_chains.py --liberty $(CHECK_LIBERTY) --netlist $(call scan_copies,$(1),$(2)) \
	  --dump $(1)/shift.txt --report $(1)/chains.txt
endef

# one flop in the middle of the file loses its scan enable, which the netlist
# trace does not read, so only the simulation can find it
define plant_scan_fault
	mkdir -p $(dir $(2))
	awk '/\.SE\(/ && ++count == $(3) {sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)")} {print}' $(1) > $(2)
	! cmp -s $(1) $(2)
endef

check-scan-ibw_port:
	$(call scan_shift,$(CHECKS_BUILD)/scan_ibw_port,$(CHECK_PORT_NETLIST),)

check-scan-ibw_port-bad:
	$(call plant_scan_fault,$(CHECK_PORT_NETLIST),$(CHECKS_BUILD)/scan_ibw_port_bad/fault/ibw_port.v,2500)
	! $(MAKE) --no-print-directory check-scan-ibw_port CHECKS_BUILD=$(CHECKS_BUILD)/scan_ibw_port_bad \
	  CHECK_PORT_NETLIST=$(CHECKS_BUILD)/scan_ibw_port_bad/fault/ibw_port.v > $(CHECKS_BUILD)/scan_ibw_port_bad.log 2>&1
	grep "^FAIL chain .* never comes out" $(CHECKS_BUILD)/scan_ibw_port_bad.log

# chains 0 to 31 run through the partitions, so the partition's netlist is read too
check-scan-ibw_top:
	$(call scan_shift,$(CHECKS_BUILD)/scan_ibw_top,$(CHECK_TOP_NETLIST) $(CHECK_PORT_NETLIST),-DSCAN_TOP)

check-scan-ibw_top-bad:
	$(call plant_scan_fault,$(CHECK_TOP_NETLIST),$(CHECKS_BUILD)/scan_ibw_top_bad/fault/ibw_top.v,2000)
	! $(MAKE) --no-print-directory check-scan-ibw_top CHECKS_BUILD=$(CHECKS_BUILD)/scan_ibw_top_bad \
	  CHECK_TOP_NETLIST=$(CHECKS_BUILD)/scan_ibw_top_bad/fault/ibw_top.v > $(CHECKS_BUILD)/scan_ibw_top_bad.log 2>&1
	grep "^FAIL chain .* never comes out" $(CHECKS_BUILD)/scan_ibw_top_bad.log

# control outputs known after reset, in four states from an unknown start
XSTATE_FILES = $(IBW_TOP_FILES) $(CHECK_MACRO_MODELS) tb/cells/ICGx1_ASAP7_75t_R.v tb/cells/AND2x2_ASAP7_75t_R.v tests/ibw_xcheck_tb.sv

# $(1) work folder, $(2) files
define xstate_run
	mkdir -p $(1)
	printf "%s\n" $(2) > $(1)/files.f
	timeout 600 $(call SIM_FOUR_STATE,$(1)/files.f,ibw_xcheck_tb,$(1)) > $(1)/simulation.log 2>&1; \
	  status=$$?; grep "XCHECK\|Error\|error" $(1)/simulation.log | head -20; \
	  test $$status -eq 0 && grep -q "^XCHECK PASS" $(1)/simulation.log
endef

check-xstate check-xstate-bad: SIM_THREADS = $(CHECK_THREADS)

check-xstate:
	$(call xstate_run,$(CHECKS_BUILD)/xstate,$(XSTATE_FILES))

# a copy of the drain whose output valid flop is never reset, taken from
# the files under check. Its gate and its load condition both follow the
# unknown valid, so nothing clears it. The APB slave's ready without its
# reset no longer serves: since the hold went, the response bank's clear leg
# loads whenever the gate passes an edge, and the simulator clears the
# unknown ready in the first cycle
XSTATE_BAD = $(CHECKS_BUILD)/xstate_bad
XSTATE_DRAIN = $(filter %ibw_port_drain.sv,$(XSTATE_FILES))

check-xstate-bad:
	mkdir -p $(XSTATE_BAD)
	test -f "$(XSTATE_DRAIN)"
	sed '0,/^ *out_valid <= 1'"'"'b0;/{/^ *out_valid <= 1'"'"'b0;/d}' $(XSTATE_DRAIN) > $(XSTATE_BAD)/ibw_port_drain.sv
	! cmp -s $(XSTATE_DRAIN) $(XSTATE_BAD)/ibw_port_drain.sv
	! $(MAKE) --no-print-directory check-xstate CHECKS_BUILD=$(XSTATE_BAD) \
	  XSTATE_FILES="$(patsubst $(XSTATE_DRAIN),$(XSTATE_BAD)/ibw_port_drain.sv,$(XSTATE_FILES))" \
	  > $(XSTATE_BAD)/make.log 2>&1
	grep "drain0_valid is x" $(XSTATE_BAD)/xstate/simulation.log | head -1
	grep "^XCHECK FAIL\|XCHECK FAIL" $(XSTATE_BAD)/xstate/simulation.log

# threshold and hold buffer mix
CELL_MIX = python3 scripts/cell_mix.py --lef $(CHECK_LEFS) --netlist

check-cell-mix-ibw_port:
	$(CELL_MIX) $(CHECK_PORT_NETLIST)

check-cell-mix-ibw_top:
	$(CELL_MIX) $(CHECK_TOP_NETLIST) $(CHECK_PORT_NETLIST)

# each crafted netlist breaks one limit, and the check must name it
check-cell-mix-bad:
	mkdir -p $(CHECKS_BUILD)
	! $(CELL_MIX) tests/cases/cell_mix_slvt.v > $(CHECKS_BUILD)/cell_mix_slvt.log 2>&1
	grep "^FAIL SLVT" $(CHECKS_BUILD)/cell_mix_slvt.log
	! $(CELL_MIX) tests/cases/cell_mix_hold.v > $(CHECKS_BUILD)/cell_mix_hold.log 2>&1
	grep "^FAIL hold buffers" $(CHECKS_BUILD)/cell_mix_hold.log
