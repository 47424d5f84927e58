# ==============================================================================
# tb.mk : testbench build and runs
# ==============================================================================

include tools/sim.mk

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# Packages first, then the RTL, the macro models, the kit's clock-gate cell
# model (read in place) and the bench.
TB_TOP        := sve_tb
TB_BUILD      := build/tb
TB_PERIOD_NS  := 0.952
TB_THREADS    := 2
TB_RTL        := rtl/sve_pkg.sv $(filter-out rtl/sve_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv))) \
                 $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard rtl/models/*.sv))
TB_CELLS      := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v \
                 asap7sc7p5t_INVBUF_RVT_TT_201020.v)
TB_SOURCES    := tb/sve_tb_pkg.sv tb/sve_tb_dram.sv tb/sve_tb.sv
TB_INCLUDES   := tb/sve_tb_tests.svh
TB_FILES      := $(TB_RTL) $(TB_CELLS) $(TB_SOURCES)
TB_RUN_LIST   := tb/runs.list
TB_LOGS       := $(TB_BUILD)/logs

# ------------------------------------------------------------------------------
# Verilator build, as sign-off builds the bench
# ------------------------------------------------------------------------------

TB_VERILATOR  := verilator
TB_VFLAGS     := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
                 --top-module $(TB_TOP) -Itb -j $(TB_THREADS)
TB_BINARY     := $(TB_BUILD)/obj_dir/V$(TB_TOP)

$(TB_BINARY): $(TB_FILES) $(TB_INCLUDES) tb/tb.mk
	@mkdir -p $(TB_BUILD)
	@echo "verilating $(TB_TOP) into $(TB_BUILD)/obj_dir"
	@$(TB_VERILATOR) $(TB_VFLAGS) -Mdir $(TB_BUILD)/obj_dir $(TB_FILES) > $(TB_BUILD)/verilate.log 2>&1 \
	  || { grep -A3 '%Error' $(TB_BUILD)/verilate.log | head -40; exit 1; }

# Every register, memory and bench variable starts from a random value, as
# in the gate-level runs of sign-off
TB_RANDOM_BINARY := $(TB_BUILD)/obj_random/V$(TB_TOP)
TB_RANDOM_STARTS := 1 2 3 ones

$(TB_RANDOM_BINARY): $(TB_FILES) $(TB_INCLUDES) tb/tb.mk
	@mkdir -p $(TB_BUILD)
	@echo "verilating $(TB_TOP) with random starts into $(TB_BUILD)/obj_random"
	@$(TB_VERILATOR) $(TB_VFLAGS) --x-initial unique --x-assign unique -Mdir $(TB_BUILD)/obj_random $(TB_FILES) \
	  > $(TB_BUILD)/verilate_random.log 2>&1 || { grep -A3 '%Error' $(TB_BUILD)/verilate_random.log | head -40; exit 1; }

$(TB_BUILD)/files.f: $(TB_FILES) tb/tb.mk
	@mkdir -p $(TB_BUILD)
	@printf '%s\n' +incdir+tb $(TB_FILES) > $@

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# Each line of the run list is one run, with +period_ns added last as
# sign-off does. A run passes when its last line of its own (Verilator's
# closing report aside) is BENCH PASS and no line says BENCH FAIL.
define tb_run_all
	@mkdir -p $(TB_LOGS)
	@passed=0; failed=0; \
	while read -r arguments; do \
	  case "$$arguments" in ''|'#'*) continue ;; esac; \
	  name=$$(echo "$$arguments" | sed 's/+//g; s/ /,/g; s/=/-/g'); \
	  start=$$(date +%s.%N); \
	  $(1) $$arguments +period_ns=$(TB_PERIOD_NS) > $(TB_LOGS)/$$name.log 2>&1 < /dev/null; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(TB_LOGS)/$$name.log | grep -v '^$$' | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(TB_LOGS)/$$name.log; then \
	    passed=$$((passed + 1)); printf 'PASS  %-45s %6.1f s\n' "$$arguments" "$$seconds"; \
	  else \
	    failed=$$((failed + 1)); printf 'FAIL  %-45s %6.1f s  %s\n' "$$arguments" "$$seconds" \
	      "$$(grep -m1 'BENCH FAIL' $(TB_LOGS)/$$name.log || echo "$$last")"; \
	  fi; \
	done < $(TB_RUN_LIST); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

.PHONY: sim sim-verilator sim-verilator-random tb-build tb-run-random

tb-build: $(TB_BINARY)

sim-verilator: $(TB_BINARY)
	$(call tb_run_all,$(TB_BINARY))

sim-verilator-random: $(TB_RANDOM_BINARY)
	@for start in $(TB_RANDOM_STARTS); do \
	  case $$start in ones) reset=1; seed=1 ;; *) reset=2; seed=$$start ;; esac; \
	  echo "start $$start"; \
	  $(MAKE) --no-print-directory -f tb/tb.mk tb-run-random TB_RANDOM_ARGS="+verilator+rand+reset+$$reset +verilator+seed+$$seed" \
	    TB_LOGS=$(TB_BUILD)/logs_random_$$start || exit 1; \
	done

tb-run-random:
	$(call tb_run_all,$(TB_RANDOM_BINARY) $(TB_RANDOM_ARGS))

sim: $(TB_BUILD)/files.f
	$(call tb_run_all,$(call TB_SIM_RUN,$(TB_BUILD)/files.f,$(TB_TOP),$(TB_BUILD)/sim))
