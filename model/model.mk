# ==============================================================================
# model.mk : protocol models and the reference model's self-test
# ==============================================================================

MODEL_BUILD    := build/model
MODEL_THREADS  := 2
MODEL_TIMEOUT  := 300
MODEL_NAMES    := sve_messages sve_pipeline
MODEL_FAULTS   := $(sort $(wildcard tests/cases/model/*.patch))
RUMUR          := rumur
MODEL_CC       := cc -std=c11 -O2 -mcx16

# The message model treats a state with no enabled rule as a deadlock. The
# pipeline model always has its clock rule, so it looks for states whose only
# successor is themselves.
MODEL_DEADLOCK_sve_messages := stuck
MODEL_DEADLOCK_sve_pipeline := stuttering

.PHONY: model model-check model-faults model-unittest model-scenarios

model: model-check model-faults

# ------------------------------------------------------------------------------
# Verifier build and run
# ------------------------------------------------------------------------------

# $(1) model source, $(2) output folder, $(3) deadlock mode
define model_run
	@command -v $(RUMUR) >/dev/null || { echo "rumur is not installed (apt-get install rumur)" >&2; exit 1; }
	@mkdir -p $(2)
	@$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $(3) --counterexample-trace full \
	  --output $(2)/verifier.c $(1) > $(2)/generate.log 2>&1 || { cat $(2)/generate.log; exit 1; }
	@$(MODEL_CC) $(2)/verifier.c -o $(2)/verifier -lpthread > $(2)/compile.log 2>&1 || { tail -20 $(2)/compile.log; exit 1; }
	@cd $(2) && { timeout $(MODEL_TIMEOUT) ./verifier > run.log 2>&1; echo $$? > status; }
endef

model-check: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name)/status)
	@for name in $(MODEL_NAMES); do \
	  status=$$(cat $(MODEL_BUILD)/$$name/status); \
	  states=$$(grep -E '^\s+[0-9]+ states,' $(MODEL_BUILD)/$$name/run.log | sed 's/^\s*//'); \
	  if [ "$$status" = 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$$name/run.log; then \
	    echo "model $$name: no error, $$states"; \
	  elif [ "$$status" = 124 ]; then \
	    echo "model $$name: ran past $(MODEL_TIMEOUT) s" >&2; exit 1; \
	  else \
	    echo "model $$name: error" >&2; \
	    python3 model/trace_summary.py $(MODEL_BUILD)/$$name/run.log >&2; exit 1; \
	  fi; \
	done

$(MODEL_BUILD)/%/status: model/%.m model/model.mk
	$(call model_run,$(abspath $<),$(MODEL_BUILD)/$*,$(MODEL_DEADLOCK_$*))

# ------------------------------------------------------------------------------
# Broken variants: each must give a counterexample
# ------------------------------------------------------------------------------

# A variant is named after its model (messages_* or pipeline_*). It fails
# the target when its patch no longer applies or when its run finds nothing.
model-faults: $(foreach patch,$(MODEL_FAULTS),$(MODEL_BUILD)/faults/$(basename $(notdir $(patch)))/status)
	@for patch in $(MODEL_FAULTS); do \
	  fault=$$(basename $$patch .patch); \
	  status=$$(cat $(MODEL_BUILD)/faults/$$fault/status); \
	  if [ "$$status" = 1 ] && grep -q 'error trace' $(MODEL_BUILD)/faults/$$fault/run.log; then \
	    echo "variant $$fault: counterexample found"; \
	    python3 model/trace_summary.py $(MODEL_BUILD)/faults/$$fault/run.log | sed 's/^/    /' \
	      > $(MODEL_BUILD)/faults/$$fault/summary.txt; \
	    head -1 $(MODEL_BUILD)/faults/$$fault/summary.txt; \
	  else \
	    echo "variant $$fault: no counterexample (status $$status)" >&2; exit 1; \
	  fi; \
	done

fault_model = sve_$(firstword $(subst _, ,$(1)))

$(MODEL_BUILD)/faults/%/status: tests/cases/model/%.patch model/sve_messages.m model/sve_pipeline.m model/model.mk
	@mkdir -p $(@D)
	@patch -s -o - model/$(call fault_model,$*).m < $< > $(@D)/$(call fault_model,$*).m \
	  || { echo "$<: does not apply" >&2; exit 1; }
	$(call model_run,$(abspath $(@D))/$(call fault_model,$*).m,$(@D),$(MODEL_DEADLOCK_$(call fault_model,$*)))

# ------------------------------------------------------------------------------
# Reference model
# ------------------------------------------------------------------------------

model-unittest:
	@cd model && python3 -m unittest -q test_sve_model

test: model-unittest

# Directed scenarios for the testbench, written by the reference model
model-scenarios:
	python3 model/sve_model.py --scenarios tests/cases/scenarios
