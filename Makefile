# ==============================================================================
# Makefile : builds, checks and hand-off of the engine
# ==============================================================================
#
# Tool commands and options come from tools/tools.mk; the model, testbench and
# layout fragments add their own targets.

-include tools/tools.mk
-include model/model.mk
-include tb/tb.mk
-include tools/sim.mk
-include flow/flow.mk
include signoff/checks.mk

LEVELS    := sve_slice sve_top
BUILD     := build
RTL_FILES := $(wildcard rtl/*.sv)

.PHONY: all model sim synth synth-slice synth-top floorplan place equiv early signoff test clean-synth \
        layout-sve_slice layout-sve_top judge-sve_slice judge-sve_top \
        $(foreach level,$(LEVELS),equiv-$(level) early-$(level) signoff-$(level))
.DELETE_ON_ERROR:

all: synth

# ==============================================================================
# Fragments
# ==============================================================================

# Each target below is given its recipe by its fragment. Without the fragment
# it fails, rather than doing nothing.
define missing_fragment
$(1):
	@echo "make $(1): $(2) is missing" >&2
	@exit 1
endef

ifeq ($(wildcard model/model.mk),)
$(eval $(call missing_fragment,model,model/model.mk))
endif
ifeq ($(wildcard tb/tb.mk),)
$(eval $(call missing_fragment,sim,tb/tb.mk))
endif
ifeq ($(wildcard flow/flow.mk),)
$(eval $(call missing_fragment,floorplan,flow/flow.mk))
$(eval $(call missing_fragment,place,flow/flow.mk))
endif

# Layout starts from the synthesized netlists
floorplan place: synth

# ==============================================================================
# Synthesis
# ==============================================================================

define synth_level
$(BUILD)/synth/$(1)/$(1).v: $(RTL_FILES) constraints/$(1).sdc $(SYNTH_SCRIPT) tools/tools.mk
	@mkdir -p $$(@D)
	@echo "synthesis of $(1) into $$(@D)"
	@$$(call synth_command,$(1),$$(@D)) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	@cat $$(@D)/counts.txt
endef
$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

synth-slice: $(BUILD)/synth/sve_slice/sve_slice.v
synth-top:   $(BUILD)/synth/sve_top/sve_top.v
synth:       synth-slice synth-top

clean-synth:
	rm -rf $(BUILD)/synth

# ==============================================================================
# Equivalence of each synthesized level with its RTL
# ==============================================================================

define equiv_level
equiv-$(1): $(BUILD)/synth/$(1)/$(1).v
	@echo "equivalence of $(1) in $(BUILD)/equiv/$(1)"
	@$$(EQUIV_RUN) $(1) $(BUILD)/synth/$(1) $(BUILD)/equiv/$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_level,$(level))))

equiv: $(foreach level,$(LEVELS),equiv-$(level))

# ==============================================================================
# Sign-off
# ==============================================================================

# Constraints and taps of each level against its synthesized netlist
define early_level
early-$(1): $(BUILD)/synth/$(1)/$(1).v
	$$(SIGNOFF) run signoff/$(1).toml -j $$(SIGNOFF_CORES) --early $$< --out $(BUILD)/signoff_early/$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call early_level,$(level))))

early: $(foreach level,$(LEVELS),early-$(level))

# Each level from synthesis to GDS, the slice and its views before the top
layout-sve_slice: synth-slice
	$(MAKE) --no-print-directory -f flow/flow.mk floorplan-slice place-slice route-slice abstract-slice

layout-sve_top: layout-sve_slice
	$(MAKE) --no-print-directory -f flow/flow.mk route-top

# One whole sign-off run at a time, on the level as it stands, each with its
# row in runs/signoff.csv. Four cores kept a top run under about 40 GB (top
# sign-off 3); five ran out of memory once the RTL and mutant syntheses met
# (top sign-off 3, first start), and eight did (top sign-off 2). At four, on
# an idle machine, the top's run was ended once when its own process (17 GB)
# met two syntheses of about 15 GB (top sign-off 5, first start). Its second
# start peaked at 40 GB, with the out-of-memory scores of the run's child
# processes raised so that a peak would end a synthesis rather than the run.
JUDGE_CORES ?= 4

# A run that the system ends (by the out-of-memory handler, say) leaves its
# signal beside the stamps, because make reports it as a plain failure.
define judge_level
judge-$(1):
	@rm -f $$(SIGNOFF_STAMPS)/judge-$(1).signal
	$$(SIGNOFF) run signoff/$(1).toml -j $$(JUDGE_CORES) --record; \
	status=$$$$?; \
	if [ $$$$status -gt 128 ]; then mkdir -p $$(SIGNOFF_STAMPS); echo $$$$status > $$(SIGNOFF_STAMPS)/judge-$(1).signal; fi; \
	exit $$$$status
endef
$(foreach level,$(LEVELS),$(eval $(call judge_level,$(level))))

# The same after a rebuild, the slice before the top
signoff-sve_slice: layout-sve_slice
	$(MAKE) --no-print-directory judge-sve_slice

signoff-sve_top: layout-sve_top
	$(MAKE) --no-print-directory judge-sve_slice judge-sve_top

# make signoff : every level rebuilt and judged, then the project's own checks.
# Every step runs, so one call shows each verdict. The slice is judged before
# the top: the top's levels group asks for the slice's own run on the GDS that
# the top merges, and the top's power takes each slice's power from that run.
# Judged first, the top failed levels and drew no current in its slices (the
# first make signoff, on 920e2ad).
#
# A step that ends leaves a stamp with a key and its exit status. The key is
# a digest of the committed and uncommitted content of every file that a
# step reads, which leaves out the documents, the run records and the README,
# so a landing of records alone keeps the stamps. A later make signoff with
# the same key reports that status again and goes on with the next step, so
# a call that was stopped resumes at the step it stopped in. A step ended by
# a signal leaves no stamp, and neither does a sign-off run that the system
# ended. SIGNOFF_FRESH=1 runs every step again.
SIGNOFF_STEPS    := layout-sve_top judge-sve_slice judge-sve_top own-checks
SIGNOFF_STAMPS   := $(BUILD)/signoff_make
SIGNOFF_FRESH    ?= 0
SIGNOFF_UNKEYED  := ':(exclude)doc' ':(exclude)runs' ':(exclude)README.md' ':(exclude).ci'

signoff:
	@mkdir -p $(SIGNOFF_STAMPS); \
	head=$$(git rev-parse HEAD 2>/dev/null) || head=; \
	if [ -n "$$head" ] && [ "$(SIGNOFF_FRESH)" != 1 ]; then \
	  key="$$( { git ls-files --stage -- . $(SIGNOFF_UNKEYED); git diff HEAD -- . $(SIGNOFF_UNKEYED); } | sha1sum | cut -c1-16)"; \
	else key=; fi; \
	echo "==== signoff key: $${key:-none, every step runs}"; \
	status=0; summary=; \
	for step in $(SIGNOFF_STEPS); do \
	  stamp=$(SIGNOFF_STAMPS)/$$step; \
	  if [ -n "$$key" ] && [ -f $$stamp ] && [ "$$(sed -n 1p $$stamp)" = "$$key" ]; then \
	    rc=$$(sed -n 2p $$stamp); \
	    echo "==== signoff step $$step ended on this key with exit $$rc ($$(sed -n 3p $$stamp)); not run again"; \
	  else \
	    rm -f $$stamp; \
	    echo "==== signoff step $$step started $$(date -u +%FT%TZ)"; \
	    $(MAKE) --no-print-directory $$step; rc=$$?; \
	    if [ -f $$stamp.signal ]; then rc=$$(cat $$stamp.signal); rm -f $$stamp.signal; fi; \
	    if [ $$rc -gt 128 ]; then \
	      echo "==== signoff step $$step stopped by signal $$((rc - 128)); make signoff ends here"; exit $$rc; \
	    fi; \
	    printf '%s\n%s\n%s\n' "$$key" $$rc "$$(date -u +%FT%TZ)" > $$stamp; \
	  fi; \
	  if [ "$$rc" = 0 ]; then summary="$$summary $$step:passed"; \
	  else summary="$$summary $$step:FAILED"; status=1; echo "==== signoff step $$step FAILED"; fi; \
	done; \
	echo "==== signoff steps:$$summary"; \
	exit $$status

# ==============================================================================
# Continuous integration
# ==============================================================================

# Other fragments add their checks as prerequisites of test
test:

# ------------------------------------------------------------------------------
# make ci : what every landing runs, step by step, with a closing tally
# ------------------------------------------------------------------------------

CI_OUT   := $(BUILD)/signoff_ci
CI_STEPS := test synth-slice synth-top \
            ci-function-sve_slice ci-function-sve_top \
            floorplan-slice place-slice ci-route-sve_slice abstract-slice floorplan-top place-top \
            ci-early-sve_slice ci-early-sve_top ci-route-sve_top \
            ci-coverage-sve_slice ci-coverage-sve_top ci-mutants-sve_top

# Function checks of each level's RTL and bench, the lock included
ci-function-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(CI_OUT)/$*

# Coverage of each level's RTL by the bench, and the top's mutants, whose
# draw takes in the slice's modules too
ci-coverage-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --only coverage --out $(CI_OUT)/$*.coverage

ci-mutants-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --only mutants --out $(CI_OUT)/$*.mutants

# Constraints and taps of each placed level
ci-early-sve_slice:
	$(SIGNOFF) run signoff/sve_slice.toml -j $(SIGNOFF_CORES) \
	  --early $(BUILD)/flow/slice/results/asap7/sve_slice/base/3_place.def --out $(CI_OUT)/sve_slice.early

ci-early-sve_top:
	$(SIGNOFF) run signoff/sve_top.toml -j $(SIGNOFF_CORES) \
	  --early $(BUILD)/flow/top/results/asap7/sve_top/base/3_place.def --out $(CI_OUT)/sve_top.early

.PHONY: ci ci-early-sve_slice ci-early-sve_top

# Every step runs, even after a failure, so one landing shows every fault
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "==== ci step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "==== ci step $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "==== ci step $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
