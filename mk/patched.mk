# the locked bench stays as it is: the patches in bench/ add the checks and
# runs of later releases to a copy of the sources, which the bench, the
# model runs and sign-off read. They apply in the order listed, each to the
# sources as the earlier ones left them. The copy's design files name its
# own paths
PATCHED_PATCHES = bench/revision.patch bench/verdict_drain.patch bench/abort_order.patch bench/abort_queue.patch
PATCHED_BUILD ?= build/patched
PATCHED_SOURCE = $(PATCHED_BUILD)/source
PATCHED_SOURCE_DIRS = rtl constraints tb model doc tests
PATCHED_DESIGN_DIRS = rtl tb model doc
PATCHED_DESIGN_PATHS = $(foreach dir,$(PATCHED_DESIGN_DIRS),-e 's|"$(dir)/|"$(PATCHED_SOURCE)/$(dir)/|')
PATCHED_DESIGNS = ibw_port ibw_top

.PHONY: patched-source

$(PATCHED_SOURCE)/patched: $(PATCHED_PATCHES) mk/patched.mk $(shell find $(PATCHED_SOURCE_DIRS) -type f -not -name '*.pyc' -not -name '*.png') \
  $(foreach design,$(PATCHED_DESIGNS),designs/$(design).json)
	rm -rf $(PATCHED_SOURCE)
	mkdir -p $(PATCHED_SOURCE)
	cp -r $(PATCHED_SOURCE_DIRS) $(PATCHED_SOURCE)/
	find $(PATCHED_SOURCE) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(PATCHED_PATCHES); do \
	  echo "applying $$patch"; patch -p1 -d $(PATCHED_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; done
	for design in $(PATCHED_DESIGNS); do \
	  sed $(PATCHED_DESIGN_PATHS) designs/$$design.json > $(PATCHED_SOURCE)/$$design.json || exit 1; done
	touch $@

patched-source: $(PATCHED_SOURCE)/patched

# the patched bench, its runs included. The bench rules run again in a
# second make with every source taken from the patched copy
PATCHED_BENCH_BUILD ?= $(PATCHED_BUILD)/bench
PATCHED_BENCH_SETTINGS = BENCH_BUILD=$(PATCHED_BENCH_BUILD) \
  BENCH_RTL="$(addprefix $(PATCHED_SOURCE)/,$(BENCH_RTL))" \
  BENCH_MODELS="$(addprefix $(PATCHED_SOURCE)/,$(BENCH_MODELS))" \
  BENCH_SOURCES="$(addprefix $(PATCHED_SOURCE)/,$(BENCH_SOURCES))" \
  BENCH_CHECKS="$(addprefix $(PATCHED_SOURCE)/,$(BENCH_CHECKS))"
PATCHED_BENCH_BINARY = $(PATCHED_BENCH_BUILD)/verilator/V$(BENCH_TOP)
PATCHED_MODEL_BUILD ?= $(PATCHED_BUILD)/model

.PHONY: bench-patched bench-patched-build model-bench-patched

bench-patched-build: $(PATCHED_SOURCE)/patched
	$(MAKE) --no-print-directory bench-build $(PATCHED_BENCH_SETTINGS)

bench-patched: $(PATCHED_SOURCE)/patched
	$(MAKE) --no-print-directory bench $(PATCHED_BENCH_SETTINGS)

# every run's trace replayed through the patched reference model
model-bench-patched: bench-patched-build
	mkdir -p $(PATCHED_MODEL_BUILD)/traces
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  case $$run in random_*) args="+test=random +seed=$${run#random_}";; *) args="+test=$$run";; esac; \
	  $(PATCHED_BENCH_BINARY) $$args +trace +period_ns=$(BENCH_PERIOD_NS) > $(PATCHED_MODEL_BUILD)/traces/$$run.log 2>&1; \
	  grep "^T " $(PATCHED_MODEL_BUILD)/traces/$$run.log > $(PATCHED_MODEL_BUILD)/traces/$$run.txt; \
	  if python3 $(PATCHED_SOURCE)/model/check_trace.py < $(PATCHED_MODEL_BUILD)/traces/$$run.txt \
	       > $(PATCHED_MODEL_BUILD)/traces/$$run.check 2>&1; then \
	    printf "%-14s agrees with the model\n" $$run; \
	  else \
	    printf "%-14s DIFFERS, see %s\n" $$run $(PATCHED_MODEL_BUILD)/traces/$$run.check; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
