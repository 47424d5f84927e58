# ==============================================================================
# flow.mk : layout flow of the slice and the top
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

include $(FLOW_DIR)/slice/slice.mk
include $(FLOW_DIR)/top/top.mk

# ------------------------------------------------------------------------------
# One stage of the stock flow, as orfs-LEVEL STAGE=do-3_3_place_gp
# ------------------------------------------------------------------------------

orfs-slice:
	$(call orfs,slice,SLICE) $(STAGE)

orfs-top:
	$(call orfs,top,TOP) ABSTRACT_DIR=$(ABSTRACT_DIR) $(STAGE)

# ------------------------------------------------------------------------------
# Clock pin slews at TT on the routed levels
# ------------------------------------------------------------------------------

.PHONY: clock-slew-slice clock-slew-top
clock-slew-slice:
	KIT_LIB_DIR=$(KIT_LIB_DIR) BLOCK_VIEWS= NETLIST=$(SLICE_RESULTS)/6_final.v SPEF=$(SLICE_RESULTS)/6_final.spef \
	  DESIGN=sve_slice CONSTRAINTS=$(SLICE_SDC) $(STA) -no_splash -exit $(FLOW_DIR)/clock_slew.tcl

clock-slew-top:
	KIT_LIB_DIR=$(KIT_LIB_DIR) BLOCK_VIEWS=$(ABSTRACT_DIR)/sve_slice_typical.lib \
	  NETLIST=$(TOP_RESULTS)/6_final.v SPEF=$(TOP_RESULTS)/6_final.spef \
	  DESIGN=sve_top CONSTRAINTS=$(TOP_SDC) $(STA) -no_splash -exit $(FLOW_DIR)/clock_slew.tcl


.DEFAULT_GOAL := $(FLOW_OUTER_GOAL)

