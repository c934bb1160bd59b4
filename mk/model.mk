MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_TRACE ?= tests/cases/trace_good.txt

.PHONY: model model-variants model-check model-test model-bench

model:
	python3 model/run_models.py --build $(MODEL_BUILD) --threads $(MODEL_THREADS)

model-variants:
	python3 model/run_models.py --variants --build $(MODEL_BUILD)/variants --threads $(MODEL_THREADS)

model-check:
	python3 model/check_trace.py < $(MODEL_TRACE)

model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

# every bench run's trace replayed through the reference model
model-bench: $(BENCH_BINARY)
	mkdir -p $(MODEL_BUILD)/traces
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  case $$run in random_*) args="+test=random +seed=$${run#random_}";; *) args="+test=$$run";; esac; \
	  $(BENCH_BINARY) $$args +trace +period_ns=$(BENCH_PERIOD_NS) > $(MODEL_BUILD)/traces/$$run.log 2>&1; \
	  grep "^T " $(MODEL_BUILD)/traces/$$run.log > $(MODEL_BUILD)/traces/$$run.txt; \
	  if python3 model/check_trace.py < $(MODEL_BUILD)/traces/$$run.txt > $(MODEL_BUILD)/traces/$$run.check 2>&1; then \
	    printf "%-14s agrees with the model\n" $$run; \
	  else \
	    printf "%-14s DIFFERS, see %s\n" $$run $(MODEL_BUILD)/traces/$$run.check; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
