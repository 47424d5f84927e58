# ==============================================================================
# checks.mk : commands of the project's own sign-off checks
# ==============================================================================

CHECK_THREADS   := 3

# Four-state simulation. The check fills in {files}, {top} and {work}.
CHECK_SIM_RTL   := poppy sim -f {files} --top {top} --threads $(CHECK_THREADS) \
                   --build-threads $(CHECK_THREADS) --cache {work}
CHECK_SIM_GATES := $(CHECK_SIM_RTL) -nospecify

# Layout and timing sessions. The check fills in {script}.
CHECK_LAYOUT    := $(PNR_EXE) -threads $(CHECK_THREADS) -exit -no_splash
CHECK_TIMER     := $(CHECK_LAYOUT) {script}
