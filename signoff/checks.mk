# ==============================================================================
# checks.mk : the project's own sign-off checks
# ==============================================================================

# Included by the Makefile, this file leaves its default goal alone
CHECKS_OUTER_GOAL := $(.DEFAULT_GOAL)

include tools/tools.mk
include tools/checks.mk

FLOW_HOME     ?= /opt/orfs/flow
CHECKS_DIR    := signoff/checks
CHECKS_BUILD  := build/checks
CHECK_PYTHON  ?= python3

.PHONY: own-checks check-databases check-scan-shift check-reset-state check-flat-timing check-shift-phases \
        check-cell-mix check-partitions check-shift-ir check-legal-placement own-checks-cases

# ==============================================================================
# Databases
# ==============================================================================

# Each level is judged on its latest database, the stage written last, since
# a rerun from an earlier stage leaves the later files behind. A netlist is
# written from it unless it is the final stage, which writes its own.
CHECK_STAGES        := 3_place 3_6_place_repair_timing 4_cts 5_route 6_final
CHECK_SLICE_RESULTS ?= build/flow/slice/results/asap7/sve_slice/base
CHECK_TOP_RESULTS   ?= build/flow/top/results/asap7/sve_top/base

stage_files     = $(wildcard $(foreach stage,$(CHECK_STAGES),$(1)/$(stage).odb))
latest_database = $(if $(call stage_files,$(1)),$(firstword $(shell ls -t $(call stage_files,$(1)))))
final_file      = $(if $(filter %/6_final.odb,$(2)),$(wildcard $(1)/6_final.$(3)))
stage_netlist   = $(if $(2),$(or $(call final_file,$(1),$(2),v),$(CHECKS_BUILD)/$(3)/$(basename $(notdir $(2))).v))
stage_def       = $(if $(2),$(if $(wildcard $(basename $(2)).def),$(basename $(2)).def,$(CHECKS_BUILD)/$(3)/$(basename $(notdir $(2))).def))

ifndef CHECK_SLICE_DB
CHECK_SLICE_DB      := $(call latest_database,$(CHECK_SLICE_RESULTS))
endif
ifndef CHECK_TOP_DB
CHECK_TOP_DB        := $(call latest_database,$(CHECK_TOP_RESULTS))
endif
CHECK_SLICE_NETLIST ?= $(call stage_netlist,$(CHECK_SLICE_RESULTS),$(CHECK_SLICE_DB),slice)
CHECK_TOP_NETLIST   ?= $(call stage_netlist,$(CHECK_TOP_RESULTS),$(CHECK_TOP_DB),top)
CHECK_SLICE_DEF     ?= $(call stage_def,$(CHECK_SLICE_RESULTS),$(CHECK_SLICE_DB),slice)
CHECK_TOP_DEF       ?= $(call stage_def,$(CHECK_TOP_RESULTS),$(CHECK_TOP_DB),top)

# Parasitics written beside the database, as the flow's final report does,
# else those of the sign-off run
CHECK_SLICE_SPEF    ?= $(firstword $(wildcard $(basename $(CHECK_SLICE_DB)).spef) \
                         $(wildcard build/signoff/sve_slice/parasitics/slow.spef))
CHECK_TOP_SPEF      ?= $(firstword $(wildcard $(basename $(CHECK_TOP_DB)).spef) \
                         $(wildcard build/signoff/sve_top/parasitics/slow.spef))

$(CHECKS_BUILD)/slice/%.v $(CHECKS_BUILD)/slice/%.def: $(CHECK_SLICE_RESULTS)/%.odb
	@mkdir -p $(@D)
	CHECK_DB=$< CHECK_NETLIST=$(@D)/$*.v CHECK_DEF=$(@D)/$*.def \
	  $(CHECK_LAYOUT) $(CHECKS_DIR)/write_netlist.tcl > $(@D)/$*.write.log 2>&1

$(CHECKS_BUILD)/top/%.v $(CHECKS_BUILD)/top/%.def: $(CHECK_TOP_RESULTS)/%.odb
	@mkdir -p $(@D)
	CHECK_DB=$< CHECK_NETLIST=$(@D)/$*.v CHECK_DEF=$(@D)/$*.def \
	  $(CHECK_LAYOUT) $(CHECKS_DIR)/write_netlist.tcl > $(@D)/$*.write.log 2>&1

check-databases:
	@echo "slice: $(or $(CHECK_SLICE_DB),none), $(or $(CHECK_SLICE_NETLIST),none), $(or $(CHECK_SLICE_SPEF),no parasitics)"
	@echo "top:   $(or $(CHECK_TOP_DB),none), $(or $(CHECK_TOP_NETLIST),none), $(or $(CHECK_TOP_SPEF),no parasitics)"

# A level with no database fails the check that needs it
need_database = @test -n "$(1)" || { echo "FAIL  no database of the $(2) in $(3)"; exit 1; }

# ==============================================================================
# Kit views
# ==============================================================================

CHECK_LEFS      := $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)
CHECK_SLICE_LEF ?= build/flow/slice/abstract/sve_slice.lef
KIT_RVT_MODELS  := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
CHECK_CELLS     := $(CHECKS_BUILD)/cells
CHECK_MACROS    := $(sort $(wildcard rtl/models/*.sv))

$(CHECK_CELLS)/flavors.v: $(CHECKS_DIR)/cell_models.py
	$(CHECK_PYTHON) $< $(foreach model,$(KIT_RVT_MODELS),--rvt $(model)) --out $(CHECK_CELLS)

CHECK_CELL_MODELS = $(addprefix $(CHECK_CELLS)/,$(notdir $(KIT_RVT_MODELS))) $(CHECK_CELLS)/flavors.v

# ==============================================================================
# 1  Scan shift through every chain
# ==============================================================================

# The slice shifts on its own clock. The top shifts on the test clock, whose
# divider gives each slice its phase, from each of the divider's four states.
SCAN_SHIFT = $(CHECK_PYTHON) $(CHECKS_DIR)/scan_shift.py $(foreach lef,$(CHECK_LEFS),--lef $(lef)) \
  $(foreach model,$(CHECK_CELL_MODELS) $(CHECK_MACROS),--model $(model)) --simulate '$(CHECK_SIM_GATES)'

check-scan-shift: $(CHECK_CELLS)/flavors.v $(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST)
	$(call need_database,$(CHECK_SLICE_DB),slice,$(CHECK_SLICE_RESULTS))
	$(call need_database,$(CHECK_TOP_DB),top,$(CHECK_TOP_RESULTS))
	@status=0; \
	$(SCAN_SHIFT) --netlist $(CHECK_SLICE_NETLIST) --top sve_slice --clock shift_clk --period 10 \
	  --work $(CHECKS_BUILD)/slice/scan_shift || status=1; \
	$(SCAN_SHIFT) --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_SLICE_NETLIST) --top sve_top \
	  --clock test_clk --period 2.5 --divider 4 --sessions 4 --work $(CHECKS_BUILD)/top/scan_shift || status=1; \
	exit $$status

# ==============================================================================
# 2  Control outputs known after reset
# ==============================================================================

CHECK_RTL := rtl/sve_pkg.sv $(filter-out rtl/sve_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv))) \
             $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(CHECK_MACROS)

RESET_STATE = $(CHECK_PYTHON) $(CHECKS_DIR)/reset_state.py \
  $(foreach file,$(CHECK_RTL) $(CHECK_CELL_MODELS),--file $(file)) --simulate '$(CHECK_SIM_RTL)'

# The top runs twice, with the test clock at 2.5 ns and with it held low,
# because the test clock may run or rest in functional mode.
RESET_STATE_TOP = $(RESET_STATE) --module sve_top --source rtl/sve_top.sv \
  --clock core_clk=0.952 --clock apb_clk=10 --reset core_rst_n=core_clk:40 --reset apb_rst_n=apb_clk:4

check-reset-state: $(CHECK_CELLS)/flavors.v
	@status=0; \
	$(RESET_STATE) --module sve_slice --source rtl/sve_slice.sv \
	  --clock core_clk=0.952 --clock shift_clk=10 --reset rst_n=core_clk:16 \
	  --work $(CHECKS_BUILD)/slice/reset_state || status=1; \
	$(RESET_STATE_TOP) --clock test_clk=2.5 --work $(CHECKS_BUILD)/top/reset_state || status=1; \
	$(RESET_STATE_TOP) --hold test_clk=0 --work $(CHECKS_BUILD)/top/reset_state_test_clk_held || status=1; \
	exit $$status

# ==============================================================================
# 3  Flat timing, and 5  shift clock spacing at the slices
# ==============================================================================

FLAT_TIMING = $(CHECK_PYTHON) $(CHECKS_DIR)/flat_timing.py \
  --slice-netlist $(CHECK_SLICE_NETLIST) --top-netlist $(CHECK_TOP_NETLIST) \
  --slice-spef '$(CHECK_SLICE_SPEF)' --top-spef '$(CHECK_TOP_SPEF)' --sdc constraints/sve_top.sdc \
  --slow-libs '$(KIT_SS_LIBS) $(KIT_MACRO_LIBS)' --fast-libs '$(KIT_FF_LIBS) $(KIT_MACRO_LIBS)' \
  --timer '$(CHECK_TIMER)'

check-flat-timing: $(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST)
	$(call need_database,$(CHECK_SLICE_DB),slice,$(CHECK_SLICE_RESULTS))
	$(call need_database,$(CHECK_TOP_DB),top,$(CHECK_TOP_RESULTS))
	$(FLAT_TIMING) --judge slack --work $(CHECKS_BUILD)/flat_timing

check-shift-phases: $(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST)
	$(call need_database,$(CHECK_SLICE_DB),slice,$(CHECK_SLICE_RESULTS))
	$(call need_database,$(CHECK_TOP_DB),top,$(CHECK_TOP_RESULTS))
	$(FLAT_TIMING) --judge spacing --modes shift --work $(CHECKS_BUILD)/shift_phases

# ==============================================================================
# 4  SLVT share and hold buffer area
# ==============================================================================

check-cell-mix: $(CHECK_SLICE_DEF) $(CHECK_TOP_DEF)
	$(call need_database,$(CHECK_SLICE_DB),slice,$(CHECK_SLICE_RESULTS))
	$(call need_database,$(CHECK_TOP_DB),top,$(CHECK_TOP_RESULTS))
	$(CHECK_PYTHON) $(CHECKS_DIR)/cell_mix.py --level slice=$(CHECK_SLICE_DEF):4 --level top=$(CHECK_TOP_DEF) \
	  $(foreach lef,$(CHECK_LEFS) $(CHECK_SLICE_LEF),--lef $(lef))

# ==============================================================================
# 6  Partition utilization and channels
# ==============================================================================

# The floorplan check judges the plan's utilization, the channels between the
# slices and the rest of the floorplan on the placed layouts, where its
# utilization ceiling applies: after fill, filler cells count into it. The
# channels between the slices and the top's own region are measured on the
# latest layouts.
CHECK_FLOORPLAN        = $(CHECK_PYTHON) flow/check_floorplan.py
CHECK_SLICE_PLACED_DEF ?= $(CHECK_SLICE_RESULTS)/3_6_place_repair_timing.def
CHECK_TOP_PLACED_DEF   ?= $(CHECK_TOP_RESULTS)/3_6_place_repair_timing.def

check-partitions: $(CHECK_SLICE_DEF) $(CHECK_TOP_DEF)
	$(call need_database,$(CHECK_SLICE_DB),slice,$(CHECK_SLICE_RESULTS))
	$(call need_database,$(CHECK_TOP_DB),top,$(CHECK_TOP_RESULTS))
	@status=0; \
	$(CHECK_FLOORPLAN) --level slice --def $(CHECK_SLICE_PLACED_DEF) --plan build/flow/slice/floorplan.json \
	  --config flow/slice/config.mk $(foreach lef,$(CHECK_LEFS),--lef $(lef)) || status=1; \
	$(CHECK_FLOORPLAN) --level top --def $(CHECK_TOP_PLACED_DEF) --plan build/flow/top/floorplan.json \
	  --config flow/top/config.mk $(foreach lef,$(CHECK_LEFS) $(CHECK_SLICE_LEF),--lef $(lef)) || status=1; \
	$(CHECK_PYTHON) $(CHECKS_DIR)/partitions.py --top-def $(CHECK_TOP_DEF) --slice-def $(CHECK_SLICE_DEF) \
	  $(foreach lef,$(CHECK_LEFS) $(CHECK_SLICE_LEF),--lef $(lef)) || status=1; \
	exit $$status

# ==============================================================================
# 7  IR drop in random-fill shift
# ==============================================================================

# The slice's own shift power, SRAMs at 0.2 mW each, stands for each slice in
# the top's analysis, which takes its sources from the top's bumps.
CHECK_SLICE_LIB ?= build/flow/slice/abstract/sve_slice_slow.lib

check-shift-ir:
	$(call need_database,$(CHECK_SLICE_DB),slice,$(CHECK_SLICE_RESULTS))
	$(call need_database,$(CHECK_TOP_DB),top,$(CHECK_TOP_RESULTS))
	$(CHECK_PYTHON) $(CHECKS_DIR)/shift_ir.py --slice-db $(CHECK_SLICE_DB) --top-db $(CHECK_TOP_DB) \
	  --slice-spef '$(CHECK_SLICE_SPEF)' --top-spef '$(CHECK_TOP_SPEF)' \
	  --libs '$(KIT_SS_LIBS) $(KIT_MACRO_LIBS)' --slice-lib $(CHECK_SLICE_LIB) \
	  --bumps signoff/sve_top.bumps.toml --platform $(PLATFORM_DIR) --layout '$(CHECK_TIMER)' \
	  --work $(CHECKS_BUILD)/shift_ir

# ==============================================================================
# 8  Legal placement
# ==============================================================================

# Stands in for the sign-off command's own legal-placement check, which stops
# inside the command on the top (signoff/pending)
LEGAL_PLACEMENT = $(CHECK_LAYOUT) $(CHECKS_DIR)/legal_placement.tcl

check-legal-placement:
	$(call need_database,$(CHECK_SLICE_DB),slice,$(CHECK_SLICE_RESULTS))
	$(call need_database,$(CHECK_TOP_DB),top,$(CHECK_TOP_RESULTS))
	@status=0; \
	CHECK_LEVEL=slice CHECK_DB=$(CHECK_SLICE_DB) $(LEGAL_PLACEMENT) || status=1; \
	CHECK_LEVEL=top CHECK_DB=$(CHECK_TOP_DB) $(LEGAL_PLACEMENT) || status=1; \
	exit $$status

# ==============================================================================
# Bad inputs
# ==============================================================================

# Each check must fail on its own bad input in tests/cases, with the line that
# names the fault. The channel and IR cases also read the current layouts.
CASES       := tests/cases
CASES_BUILD := $(CHECKS_BUILD)/cases

# $(call expect_failure,COMMAND,TEXT) passes only if COMMAND fails and prints TEXT
define expect_failure
	@mkdir -p $(CASES_BUILD)
	@if $(1) > $(CASES_BUILD)/last.log 2>&1; then \
	  echo "FAIL  the check passed its bad input"; exit 1; \
	elif grep -q "^FAIL  .*$(2)" $(CASES_BUILD)/last.log; then \
	  grep "^FAIL" $(CASES_BUILD)/last.log | sed 's/^/      /'; \
	else \
	  echo "FAIL  the check failed without '$(2)'"; tail -5 $(CASES_BUILD)/last.log; exit 1; \
	fi
endef

own-checks-cases: $(CHECK_CELLS)/flavors.v $(CHECK_SLICE_DEF) $(CHECK_TOP_DEF)
	@echo "scan shift"
	$(call expect_failure,$(SCAN_SHIFT) --netlist $(CASES)/scan_shift_bad/scan_shift_bad.v --top scan_shift_bad \
	  --clock shift_clk --period 10 --work $(CASES_BUILD)/scan_shift,shifts its pattern)
	@echo "reset state"
	$(call expect_failure,$(RESET_STATE) --module reset_state_bad --source $(CASES)/reset_state_bad/reset_state_bad.sv \
	  --file $(CASES)/reset_state_bad/reset_state_bad.sv --clock clk=1 --reset rst_n=clk:4 \
	  --work $(CASES_BUILD)/reset_state,unknown in 200 cycles)
	@echo "flat timing"
	$(call expect_failure,$(FLAT_TIMING) --slice-netlist $(CASES)/flat_timing_bad/sve_slice.v \
	  --top-netlist $(CASES)/flat_timing_bad/sve_top.v --sdc $(CASES)/flat_timing_bad/sve_top.sdc \
	  --slice-spef '' --top-spef '' --judge slack --modes 'func shift' --work $(CASES_BUILD)/flat_timing,func slow: setup met flat)
	@echo "cell mix"
	$(call expect_failure,$(CHECK_PYTHON) $(CHECKS_DIR)/cell_mix.py --level bad=$(CASES)/cell_mix_bad/cell_mix_bad.def \
	  $(foreach lef,$(CHECK_LEFS),--lef $(lef)),hold buffers)
	@echo "shift phases"
	$(call expect_failure,$(FLAT_TIMING) --slice-netlist $(CASES)/flat_timing_bad/sve_slice.v \
	  --top-netlist $(CASES)/flat_timing_bad/sve_top.v --sdc $(CASES)/flat_timing_bad/sve_top.sdc \
	  --slice-spef '' --top-spef '' --judge spacing --modes shift --work $(CASES_BUILD)/shift_phases,u_slice1 to u_slice2)
	@echo "partition channels"
	$(call expect_failure,$(CHECK_PYTHON) $(CHECKS_DIR)/partitions.py --top-def $(CASES)/partitions_bad/partitions_bad.def \
	  --slice-def $(CHECK_SLICE_DEF) $(foreach lef,$(CHECK_LEFS) $(CASES)/partitions_bad/sve_slice.lef,--lef $(lef)),\
	  channel to the top's region)
	@echo "shift IR"
	$(call expect_failure,$(CHECK_PYTHON) $(CHECKS_DIR)/shift_ir.py --slice-db $(CHECK_SLICE_DB) --top-db $(CHECK_TOP_DB) \
	  --libs '$(KIT_SS_LIBS) $(KIT_MACRO_LIBS)' --slice-lib $(CHECK_SLICE_LIB) \
	  --bumps $(CASES)/shift_ir_bad/bumps.toml --platform $(PLATFORM_DIR) --layout '$(CHECK_TIMER)' \
	  --work $(CASES_BUILD)/shift_ir,top VDD)
	@echo "legal placement"
	$(call expect_failure,CHECK_LEVEL=bad CHECK_DEF=$(CASES)/legal_placement_bad/legal_placement_bad.def \
	  CHECK_LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEFS)' $(LEGAL_PLACEMENT),illegal placement)
	@echo "every check failed its bad input"

# ==============================================================================
# All checks
# ==============================================================================

# Every check runs, even after a failure, on the databases found at the
# start, and the tally closes the run
OWN_CHECKS := check-scan-shift check-reset-state check-flat-timing check-cell-mix check-shift-phases \
              check-partitions check-shift-ir check-legal-placement

own-checks:
	@$(MAKE) --no-print-directory check-databases
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "==== $$check"; \
	  if $(MAKE) --no-print-directory $$check CHECK_SLICE_DB=$(CHECK_SLICE_DB) CHECK_TOP_DB=$(CHECK_TOP_DB); then \
	    passed=$$((passed + 1)); echo "==== $$check passed"; \
	  else \
	    failed=$$((failed + 1)); echo "==== $$check FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.DEFAULT_GOAL := $(CHECKS_OUTER_GOAL)
