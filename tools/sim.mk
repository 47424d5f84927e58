# ==============================================================================
# sim.mk : simulator command for the testbench runs
# ==============================================================================

# Included by the Makefile and by tb/tb.mk, so it guards itself.
ifndef TB_SIM_RUN

# Poppy compiles and runs in one step: $(1) file list, $(2) top, $(3) cache.
TB_SIM_RUN = poppy sim -f $(1) --top $(2) --threads 1 --build-threads 2 --cache $(3)

endif
