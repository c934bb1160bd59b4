# the bench of release 3.1 on the patched RTL. The bench rules run again in
# a second make with every source taken from the patched copy
ECO_BENCH_BUILD ?= $(ECO_BUILD)/bench
ECO_BENCH_SETTINGS = BENCH_BUILD=$(ECO_BENCH_BUILD) \
  BENCH_RTL="$(addprefix $(ECO_SOURCE)/,$(BENCH_RTL))" \
  BENCH_MODELS="$(addprefix $(ECO_SOURCE)/,$(BENCH_MODELS))" \
  BENCH_SOURCES="$(addprefix $(ECO_SOURCE)/,$(BENCH_SOURCES))" \
  BENCH_CHECKS="$(addprefix $(ECO_SOURCE)/,$(BENCH_CHECKS))"
ECO_BENCH_BINARY = $(ECO_BENCH_BUILD)/verilator/V$(BENCH_TOP)
ECO_MODEL_BUILD ?= $(ECO_BUILD)/model

.PHONY: eco-bench eco-bench-build eco-model-bench

eco-bench-build: $(ECO_SOURCE)/patched
	$(MAKE) --no-print-directory bench-build $(ECO_BENCH_SETTINGS)

eco-bench: $(ECO_SOURCE)/patched
	$(MAKE) --no-print-directory bench $(ECO_BENCH_SETTINGS)

# every run's trace replayed through the patched reference model
eco-model-bench: eco-bench-build
	mkdir -p $(ECO_MODEL_BUILD)/traces
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  case $$run in random_*) args="+test=random +seed=$${run#random_}";; *) args="+test=$$run";; esac; \
	  $(ECO_BENCH_BINARY) $$args +trace +period_ns=$(BENCH_PERIOD_NS) > $(ECO_MODEL_BUILD)/traces/$$run.log 2>&1; \
	  grep "^T " $(ECO_MODEL_BUILD)/traces/$$run.log > $(ECO_MODEL_BUILD)/traces/$$run.txt; \
	  if python3 $(ECO_SOURCE)/model/check_trace.py < $(ECO_MODEL_BUILD)/traces/$$run.txt \
	       > $(ECO_MODEL_BUILD)/traces/$$run.check 2>&1; then \
	    printf "%-14s agrees with the model\n" $$run; \
	  else \
	    printf "%-14s DIFFERS, see %s\n" $$run $(ECO_MODEL_BUILD)/traces/$$run.check; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
