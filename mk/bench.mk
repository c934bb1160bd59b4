BENCH_BUILD ?= build/bench
BENCH_THREADS ?= 3
BENCH_PERIOD_NS ?= 0.800
BENCH_TOP := ibw_tb

# the design's sources, then the memory and clock-gate models, then the bench
BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ibw_top.json"))["files"]))')
BENCH_MODELS := $(wildcard rtl/macros/*.v) tb/cells/ICGx1_ASAP7_75t_R.v tb/cells/AND2x2_ASAP7_75t_R.v
BENCH_SOURCES := tb/ibw_tb_pkg.sv tb/ibw_tb.sv

# checks bound inside each partition, which the sign-off bench leaves out
# because it works through the pins alone
BENCH_CHECKS := tb/ibw_port_checks.sv
BENCH_FILES := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) $(BENCH_CHECKS)

# one name per run, mapped to its plusargs
BENCH_RUNS ?= workload core_reset apb_reset registers same_cycle log_full drain_stall long_packet \
              interleave truncation random_1 random_2

BENCH_BINARY := $(BENCH_BUILD)/verilator/V$(BENCH_TOP)

.PHONY: bench bench-build bench-four-state

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_FILES) designs/ibw_top.json mk/bench.mk
	mkdir -p $(@D)
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --top-module $(BENCH_TOP) -Mdir $(@D) $(BENCH_FILES) > $(BENCH_BUILD)/verilator.log 2>&1 \
	  || (tail -30 $(BENCH_BUILD)/verilator.log; exit 1)

# every run, each from the project root with the clock period last
bench: $(BENCH_BINARY)
	mkdir -p $(BENCH_BUILD)/logs
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  case $$run in random_*) args="+test=random +seed=$${run#random_}";; *) args="+test=$$run";; esac; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) $$args +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/logs/$$run.log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ]; then \
	    printf "%-14s pass %6.2f s\n" $$run $$seconds; \
	  else \
	    printf "%-14s FAIL %6.2f s, see %s\n" $$run $$seconds $(BENCH_BUILD)/logs/$$run.log; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# the same runs in the four-state simulator, through the command in tools/tools.mk
$(BENCH_BUILD)/four_state/bench.f: $(BENCH_FILES) designs/ibw_top.json mk/bench.mk
	mkdir -p $(@D)
	printf "%s\n" $(BENCH_FILES) > $@

bench-four-state: $(BENCH_BUILD)/four_state/bench.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  case $$run in random_*) args="+test=random +seed=$${run#random_}";; *) args="+test=$$run";; esac; \
	  $(call SIM_FOUR_STATE,$(BENCH_BUILD)/four_state/bench.f,$(BENCH_TOP),$(BENCH_BUILD)/four_state) \
	    $$args +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/four_state/$$run.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    printf "%-14s pass\n" $$run; \
	  else \
	    printf "%-14s FAIL, see %s\n" $$run $(BENCH_BUILD)/four_state/$$run.log; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# the bound partition checks seen to fail: the page-store write enable held
# high, which no pin shows, must stop the workload run with the check's message
BENCH_BAD := $(BENCH_BUILD)/checks_bad
BENCH_BAD_FILES := $(patsubst rtl/ibw_port.sv,$(BENCH_BAD)/ibw_port.sv,$(BENCH_FILES))

.PHONY: bench-checks-bad

$(BENCH_BAD)/ibw_port.sv: rtl/ibw_port.sv mk/bench.mk
	mkdir -p $(@D)
	sed 's/\.write  (bank_write)/.write  (1'"'"'b1)/' $< > $@
	grep -q "\.write  (1'b1)" $@ || (echo "bench-checks-bad: the write enable was not found in $<"; exit 1)

$(BENCH_BAD)/V$(BENCH_TOP): $(BENCH_BAD_FILES) designs/ibw_top.json mk/bench.mk
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_BAD)/verilator -o ../V$(BENCH_TOP) $(BENCH_BAD_FILES) \
	  > $(BENCH_BAD)/verilator.log 2>&1 || (tail -30 $(BENCH_BAD)/verilator.log; exit 1)

bench-checks-bad: $(BENCH_BAD)/V$(BENCH_TOP)
	@if $(BENCH_BAD)/V$(BENCH_TOP) +test=workload +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BAD)/workload.log 2>&1; then \
	  echo "bench-checks-bad: the workload passed with the write enable held high"; exit 1; \
	fi; \
	if grep -q "written while it is" $(BENCH_BAD)/workload.log; then \
	  echo "bench-checks-bad: the partition check stopped the bad run as it should"; \
	  grep -m1 "written while it is" $(BENCH_BAD)/workload.log; \
	else \
	  echo "bench-checks-bad: the bad run failed without the partition check's message"; tail -5 $(BENCH_BAD)/workload.log; exit 1; \
	fi
