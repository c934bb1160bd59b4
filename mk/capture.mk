.PHONY: check-capture-ibw_port check-capture-ibw_port-bad check-capture-ibw_top check-capture-ibw_top-bad

# one capture edge through the clock gates after each scan load, checked at
# the unload against the pins that every flop and gate printed before the edge
CAPTURE_PATTERNS ?= 10
CAPTURE_SHIFT ?= 1500
CAPTURE_SEED ?= 1
CAPTURE_OPTIONS = $(patsubst ibw_scan_tb,ibw_capture_tb,$(SCAN_OPTIONS)) -DCAPTURE_PROBE

# release 1.0 netlists, whose gates take scan_mode as test enable, rebuilt
# from its commit by release-1.0-netlists
CAPTURE_BASE_PORT_NETLIST ?= build/release_1_0/ibw_port.v
CAPTURE_BASE_TOP_NETLIST ?= build/release_1_0/ibw_top.v

# $(1) work folder, $(2) netlists, $(3) simulator defines, $(4) clock ports
define scan_capture
	@for file in $(2); do test -f $$file || { echo "missing netlist $$file"; exit 1; }; done
	mkdir -p $(1)
	index=0; for file in $(2); do index=$$((index + 1)); \
	  python3 scripts/rename_clashing_nets.py $$file $(1)/netlist$$index.v || exit 1; done
	python3 scripts/cell_models.py --liberty $(CHECK_LIBERTY) --netlist $(call scan_copies,$(1),$(2)) \
	  --models $(CHECK_MACRO_MODELS) --probe ibw_capture_tb.probe --output $(1)/cells.v
	verilator $(CAPTURE_OPTIONS) $(3) -Mdir $(1)/obj tests/ibw_capture_tb.sv $(call scan_copies,$(1),$(2)) \
	  $(1)/cells.v $(CHECK_MACRO_MODELS) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
	timeout 600 $(1)/obj/Vibw_capture_tb +patterns=$(CAPTURE_PATTERNS) +shift=$(CAPTURE_SHIFT) +dump=$(1)/shift.txt \
	  +verilator+rand+reset+2 +verilator+seed+$(CAPTURE_SEED) > $(1)/simulation.log 2>&1 || { tail -20 $(1)/simulation.log; exit 1; }
	python3 scripts/scan_capture.py --liberty $(CHECK_LIBERTY) --netlist $(call scan_copies,$(1),$(2)) \
	  --models $(CHECK_MACRO_MODELS) --clocks $(4) --dump $(1)/shift.txt --probes $(1)/simulation.log \
	  --patterns $(CAPTURE_PATTERNS) --shift $(CAPTURE_SHIFT) --report $(1)/capture.txt
endef

check-capture-ibw_port:
	$(call scan_capture,$(CHECKS_BUILD)/capture_ibw_port,$(CHECK_PORT_NETLIST),,clk)

# pclk runs with clk, as in the shift check
check-capture-ibw_top:
	$(call scan_capture,$(CHECKS_BUILD)/capture_ibw_top,$(CHECK_TOP_NETLIST) $(CHECK_PORT_NETLIST),-DSCAN_TOP,clk pclk)

# the 1.0 gates stay open in capture, so flops behind a low enable change
check-capture-ibw_port-bad: $(CAPTURE_BASE_PORT_NETLIST)
	mkdir -p $(CHECKS_BUILD)
	! $(MAKE) --no-print-directory check-capture-ibw_port CHECKS_BUILD=$(CHECKS_BUILD)/capture_ibw_port_bad \
	  CHECK_PORT_NETLIST=$(CAPTURE_BASE_PORT_NETLIST) > $(CHECKS_BUILD)/capture_ibw_port_bad.log 2>&1
	grep -m 5 "^FAIL pattern .* held by .* with its enable low" $(CHECKS_BUILD)/capture_ibw_port_bad.log

check-capture-ibw_top-bad: $(CAPTURE_BASE_TOP_NETLIST) $(CAPTURE_BASE_PORT_NETLIST)
	mkdir -p $(CHECKS_BUILD)
	! $(MAKE) --no-print-directory check-capture-ibw_top CHECKS_BUILD=$(CHECKS_BUILD)/capture_ibw_top_bad \
	  CHECK_TOP_NETLIST=$(CAPTURE_BASE_TOP_NETLIST) CHECK_PORT_NETLIST=$(CAPTURE_BASE_PORT_NETLIST) \
	  > $(CHECKS_BUILD)/capture_ibw_top_bad.log 2>&1
	grep -m 5 "^FAIL pattern .* held by .* with its enable low" $(CHECKS_BUILD)/capture_ibw_top_bad.log
