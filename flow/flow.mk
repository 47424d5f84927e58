# ==============================================================================
# flow.mk : layout flow of the slice and the top, through placement
# ==============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Included by the project's Makefile, this file leaves its default goal alone
FLOW_OUTER_GOAL := $(.DEFAULT_GOAL)
FLOW_DIR    := $(PROJECT_DIR)/flow
BUILD_DIR   ?= $(PROJECT_DIR)/build/flow
FLOW_HOME   ?= /opt/orfs/flow

include $(PROJECT_DIR)/tools/tools.mk

# Five threads in every step, so runs repeat
THREADS     := 5
PYTHON      ?= python3
PICTURE_EXE ?= $(OPENROAD)

SLICE_NETLIST ?= $(PROJECT_DIR)/build/synth/sve_slice/sve_slice.v
SLICE_SDC     ?= $(PROJECT_DIR)/constraints/sve_slice.sdc
TOP_NETLIST   ?= $(PROJECT_DIR)/build/synth/sve_top/sve_top.v
TOP_SDC       ?= $(PROJECT_DIR)/constraints/sve_top.sdc

# Synthesis bars the same cells, but scan flops may be resized here
LAYOUT_DONT_USE := $(filter-out SDF*,$(CELL_DONT_USE))

# ------------------------------------------------------------------------------
# Per level
# ------------------------------------------------------------------------------

# $(call orfs,LEVEL) runs the stock flow on LEVEL's configuration
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(BUILD_DIR)/$(1) \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(THREADS) OPENROAD_EXE=$(OPENROAD_EXE) \
  SDC_FILE=$($(2)_SDC) FLOW_DIR=$(FLOW_DIR) DONT_USE_CELLS='$(LAYOUT_DONT_USE)'

results = $(BUILD_DIR)/$(1)/results/asap7/sve_$(1)/base
reports = $(BUILD_DIR)/$(1)/reports/asap7/sve_$(1)/base

SLICE_RESULTS := $(call results,slice)
TOP_RESULTS   := $(call results,top)
ABSTRACT_DIR  := $(BUILD_DIR)/slice/abstract

.PHONY: floorplan-slice place-slice abstract-slice check-slice picture-slice
.PHONY: floorplan-top place-top check-top picture-top bumps-top
.PHONY: floorplan place

floorplan: floorplan-slice
place: place-slice abstract-slice floorplan-top place-top

# ------------------------------------------------------------------------------
# Slice
# ------------------------------------------------------------------------------

floorplan-slice:
	mkdir -p $(SLICE_RESULTS)
	$(PYTHON) $(FLOW_DIR)/floorplan.py --level slice --netlist $(SLICE_NETLIST) \
	  $(foreach lef,$(KIT_CELL_LEFS) $(KIT_MACRO_LEFS),--lef $(lef)) \
	  --json $(BUILD_DIR)/slice/floorplan.json --make $(BUILD_DIR)/slice/floorplan.mk
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	$(call orfs,slice,SLICE) do-1_synth do-floorplan

# Placement ends with a timing repair on the legal placement, so the level is
# judged, and its views written, as the clock tree step will find it. The
# timing before that repair is reported too.
PLACED := 3_6_place_repair_timing

place-slice:
	$(call orfs,slice,SLICE) do-place do-$(PLACED)
	for stage in 3_place $(PLACED); do \
	  $(call orfs,slice,SLICE) run CORNERS=slow REPORT_STAGE=$$stage RUN_SCRIPT=$(FLOW_DIR)/report_place.tcl \
	    RUN_LOG_NAME_STEM=report_$$stage || exit 1; \
	done
	$(MAKE) -f $(FLOW_DIR)/flow.mk picture-slice check-slice

picture-slice:
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)" \
	  PICTURE_DEF=$(SLICE_RESULTS)/$(PLACED).def PICTURE_PNG=$(BUILD_DIR)/slice/slice-place.png PICTURE_RESOLUTION=0.25 \
	  $(PICTURE_EXE) -exit -no_splash $(FLOW_DIR)/picture.tcl

check-slice:
	$(PYTHON) $(FLOW_DIR)/check_floorplan.py --level slice --def $(SLICE_RESULTS)/$(PLACED).def \
	  --plan $(BUILD_DIR)/slice/floorplan.json --config $(FLOW_DIR)/slice/config.mk \
	  $(foreach lef,$(KIT_CELL_LEFS) $(KIT_MACRO_LEFS),--lef $(lef))

# Each corner's view is written in a session of its own: with several
# corners loaded, the fast view takes the slow clock-to-output and hides hold
# at the top. The typical view serves the top's power and IR analysis. The
# views are written without the SDC's driving cells, which would otherwise
# count into every arc.
ABSTRACT_CORNERS := slow typical fast

abstract-slice:
	mkdir -p $(ABSTRACT_DIR)
	cp $(SLICE_SDC) $(SLICE_RESULTS)/$(PLACED)_abstract.sdc
	for corner in $(ABSTRACT_CORNERS); do \
	  SDC_NO_DRIVERS=1 $(call orfs,slice,SLICE) run CORNERS=$$corner ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(ABSTRACT_DIR) \
	    ABSTRACT_SOURCE=$(PLACED) \
	    RUN_SCRIPT=$(FLOW_DIR)/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

floorplan-top:
	mkdir -p $(TOP_RESULTS)
	$(PYTHON) $(FLOW_DIR)/floorplan.py --level top --netlist $(TOP_NETLIST) \
	  $(foreach lef,$(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(ABSTRACT_DIR)/sve_slice.lef,--lef $(lef)) \
	  --slice-plan $(BUILD_DIR)/slice/floorplan.json \
	  --json $(BUILD_DIR)/top/floorplan.json --make $(BUILD_DIR)/top/floorplan.mk
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call orfs,top,TOP) ABSTRACT_DIR=$(ABSTRACT_DIR) do-1_synth do-floorplan

place-top:
	$(call orfs,top,TOP) ABSTRACT_DIR=$(ABSTRACT_DIR) do-place do-$(PLACED)
	for stage in 3_place $(PLACED); do \
	  $(call orfs,top,TOP) ABSTRACT_DIR=$(ABSTRACT_DIR) run CORNERS=slow REPORT_STAGE=$$stage \
	    RUN_SCRIPT=$(FLOW_DIR)/report_place.tcl RUN_LOG_NAME_STEM=report_$$stage || exit 1; \
	done
	$(MAKE) -f $(FLOW_DIR)/flow.mk picture-top check-top

picture-top:
	QT_QPA_PLATFORM=offscreen \
	  PICTURE_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(ABSTRACT_DIR)/sve_slice.lef" \
	  PICTURE_DEF=$(TOP_RESULTS)/$(PLACED).def PICTURE_PNG=$(BUILD_DIR)/top/top-place.png PICTURE_RESOLUTION=0.25 \
	  $(PICTURE_EXE) -exit -no_splash $(FLOW_DIR)/picture.tcl

check-top:
	$(PYTHON) $(FLOW_DIR)/check_floorplan.py --level top --def $(TOP_RESULTS)/$(PLACED).def \
	  --plan $(BUILD_DIR)/top/floorplan.json --config $(FLOW_DIR)/top/config.mk \
	  $(foreach lef,$(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(ABSTRACT_DIR)/sve_slice.lef,--lef $(lef))

# Power sources of the top's IR check, one set for each bump, which the top's
# sign-off configuration includes
bumps-top:
	$(PYTHON) $(FLOW_DIR)/bumps.py --plan $(BUILD_DIR)/top/floorplan.json --def $(TOP_RESULTS)/3_place.def \
	  --out $(PROJECT_DIR)/signoff/sve_top.bumps.toml

# ------------------------------------------------------------------------------
# One stage of the stock flow, as orfs-LEVEL STAGE=do-3_3_place_gp
# ------------------------------------------------------------------------------

orfs-slice:
	$(call orfs,slice,SLICE) $(STAGE)

orfs-top:
	$(call orfs,top,TOP) ABSTRACT_DIR=$(ABSTRACT_DIR) $(STAGE)

.DEFAULT_GOAL := $(FLOW_OUTER_GOAL)
