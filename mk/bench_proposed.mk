PROPOSED_BUILD ?= build/bench_proposed
PROPOSED_DIR := tests/bench_proposed

# the locked bench's runs, models and RTL, with the proposed bench's files
PROPOSED_RTL ?= $(BENCH_RTL)
PROPOSED_SOURCES := $(PROPOSED_DIR)/ibw_tb_pkg.sv $(PROPOSED_DIR)/ibw_tb.sv
PROPOSED_CHECKS ?= $(PROPOSED_DIR)/ibw_port_checks.sv $(PROPOSED_DIR)/ibw_memory_checks.sv
PROPOSED_FILES = $(PROPOSED_RTL) $(BENCH_MODELS) $(PROPOSED_SOURCES) $(PROPOSED_CHECKS)
PROPOSED_BINARY = $(PROPOSED_BUILD)/verilator/V$(BENCH_TOP)

.PHONY: bench-proposed bench-proposed-build bench-proposed-four-state bench-proposed-mutants bench-mutants-survey

bench-proposed-build: $(PROPOSED_BINARY)

$(PROPOSED_BINARY): $(PROPOSED_FILES) designs/ibw_top.json mk/bench_proposed.mk
	mkdir -p $(@D)
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --top-module $(BENCH_TOP) -Mdir $(@D) $(PROPOSED_FILES) > $(PROPOSED_BUILD)/verilator.log 2>&1 \
	  || (tail -30 $(PROPOSED_BUILD)/verilator.log; exit 1)

bench-proposed: $(PROPOSED_BINARY)
	mkdir -p $(PROPOSED_BUILD)/logs
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  case $$run in random_*) args="+test=random +seed=$${run#random_}";; *) args="+test=$$run";; esac; \
	  start=$$(date +%s.%N); \
	  $(PROPOSED_BINARY) $$args +period_ns=$(BENCH_PERIOD_NS) > $(PROPOSED_BUILD)/logs/$$run.log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ]; then \
	    printf "%-14s pass %6.2f s\n" $$run $$seconds; \
	  else \
	    printf "%-14s FAIL %6.2f s, see %s\n" $$run $$seconds $(PROPOSED_BUILD)/logs/$$run.log; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# the same runs in the four-state simulator
$(PROPOSED_BUILD)/four_state/bench.f: $(PROPOSED_FILES) designs/ibw_top.json mk/bench_proposed.mk
	mkdir -p $(@D)
	printf "%s\n" $(PROPOSED_FILES) > $@

bench-proposed-four-state: $(PROPOSED_BUILD)/four_state/bench.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  case $$run in random_*) args="+test=random +seed=$${run#random_}";; *) args="+test=$$run";; esac; \
	  $(call SIM_FOUR_STATE,$(PROPOSED_BUILD)/four_state/bench.f,$(BENCH_TOP),$(PROPOSED_BUILD)/four_state) \
	    $$args +period_ns=$(BENCH_PERIOD_NS) > $(PROPOSED_BUILD)/four_state/$$run.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    printf "%-14s pass\n" $$run; \
	  else \
	    printf "%-14s FAIL, see %s\n" $$run $(PROPOSED_BUILD)/four_state/$$run.log; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# the survivors of release 2.0 and of 3.0 at 800 ps, each made in a copy
# under build/: a mutant that the proposed bench kills must fail its named
# run with the check's message, and the others must pass every run
MUTANTS_BUILD ?= build/bench_mutants
MUTANTS ?= 12 24 27 98 7 19 95

bench-proposed-mutants:
	python3 scripts/bench_mutants.py check --build $(MUTANTS_BUILD) --period $(BENCH_PERIOD_NS) $(MUTANTS)

# every run of a bench on each mutant, for the record: SURVEY_BENCH is
# proposed, locked (as make bench builds it) or pins (the locked bench
# without the bound checks, as sign-off runs it)
SURVEY_BENCH ?= proposed

bench-mutants-survey:
	python3 scripts/bench_mutants.py survey --bench $(SURVEY_BENCH) --build $(MUTANTS_BUILD) \
	  --period $(BENCH_PERIOD_NS) $(MUTANTS)

# the mutants that no pin can show, proved against the RTL as release 2.0
# was proved against 1.1: every output and memory pin from a reset, with
# scan_mode at 0 and at 1
EQUIV_MUTANTS_BUILD ?= build/equivalence_mutants

.PHONY: equivalence-mutants

equivalence-mutants:
	python3 scripts/bench_mutants.py copy 24 27 --rtl-out $(EQUIV_MUTANTS_BUILD)/rtl
	$(call release_ibw_port,$(EQUIV_MUTANTS_BUILD)/24,rtl,$(EQUIV_MUTANTS_BUILD)/rtl/24)
	$(call release_ibw_port,$(EQUIV_MUTANTS_BUILD)/27,rtl,$(EQUIV_MUTANTS_BUILD)/rtl/27)
