# ==============================================================================
# tools.mk : tool commands, libraries and options
# ==============================================================================

# ------------------------------------------------------------------------------
# Kit libraries
# ------------------------------------------------------------------------------

# ASAP7 at SS, 0.63 V, 100 C. RVT comes first, because the first library sets
# the time unit (ps) and the fakeram views (ns) must never be first.
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR     := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR     := $(PLATFORM_DIR)/lef
KIT_VT_TAGS     := RVT LVT SLVT
KIT_GROUPS      := INVBUF SIMPLE AO OA SEQ
KIT_SS_LIBS     := $(strip $(foreach vt,$(KIT_VT_TAGS),$(foreach group,$(KIT_GROUPS),\
                  $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))))
KIT_FF_LIBS     := $(strip $(foreach vt,$(KIT_VT_TAGS),$(foreach group,$(KIT_GROUPS),\
                  $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_2*.lib*))))
KIT_MACRO_NAMES := fakeram7_64x256 fakeram_256x128 fakeram7_128x64 fakeram_256x64
KIT_MACRO_LIBS  := $(foreach macro,$(KIT_MACRO_NAMES),$(KIT_LIB_DIR)/$(macro).lib)
KIT_TECH_LEF    := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
KIT_CELL_LEFS   := $(foreach vt,R L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_MACRO_LEFS  := $(foreach macro,$(KIT_MACRO_NAMES),$(KIT_LEF_DIR)/$(macro).lef)

# Cells barred from synthesis and repair: the platform's own list, DFFHQx4
# (no scan twin) and every SLVT cell (kept out to hold the SLVT share).
CELL_DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* *_ASAP7_75t_SL

# ------------------------------------------------------------------------------
# Synthesis (gatesyn)
# ------------------------------------------------------------------------------

SYNTH           := gatesyn
SYNTH_THREADS   := 4
SYNTH_EFFORT    := medium
SYNTH_SCRIPT    := tools/synth.tcl
SYNTH_ENV       = SYNTH_THREADS='$(SYNTH_THREADS)' SYNTH_EFFORT='$(SYNTH_EFFORT)' \
                   SYNTH_LIBS='$(KIT_SS_LIBS) $(KIT_MACRO_LIBS)' SYNTH_LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)' \
                   SYNTH_DONT_USE='$(CELL_DONT_USE)'
synth_command   = $(SYNTH_ENV) $(SYNTH) --run-record $(2)/run.json $(SYNTH_SCRIPT) $(1) $(2)
SYNTH_REF       = $(SYNTH) ref --threads $(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Place and route (laypnr), timing and pictures
# ------------------------------------------------------------------------------

PNR_EXE         := /usr/local/bin/laypnr
OPENROAD_EXE    := $(PNR_EXE)
PNR_THREADS     := 4
OPENROAD        := openroad
STA             := sta

# Skew bound of a clock tree in ps. Without it the tree builder spends skew on
# timing, and the top's port registers leave their window around the mean.
PNR_CTS_SKEW    := -max_skew 40

# ------------------------------------------------------------------------------
# Simulation (Poppy)
# ------------------------------------------------------------------------------

SIM             := poppy sim
SIM_VERILATE    := poppy verilate

# ------------------------------------------------------------------------------
# Equivalence (eqcheck)
# ------------------------------------------------------------------------------

EQUIV           := eqcheck
EQUIV_THREADS   := 4
EQUIV_BUDGET_S  := 3600
EQUIV_JOB       := tools/equiv.yaml.in
EQUIV_RUN       = EQUIV='$(EQUIV)' SYNTH_REF='$(SYNTH_REF)' EQUIV_JOB='$(EQUIV_JOB)' \
                   EQUIV_THREADS='$(EQUIV_THREADS)' EQUIV_BUDGET_S='$(EQUIV_BUDGET_S)' \
                   EQUIV_LIBS='$(KIT_SS_LIBS) $(KIT_MACRO_LIBS)' tools/equiv.sh

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

SIGNOFF         := signoff
SIGNOFF_CORES   := 4
