# ==============================================================================
# config.mk : slice partition in the layout flow
# ==============================================================================

export PROJECT_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export DESIGN_NAME     = sve_slice
export DESIGN_NICKNAME = sve_slice
MACROS                 = fakeram_256x128 fakeram7_128x64 fakeram7_64x256

include $(PROJECT_DIR)/flow/common.mk

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

export SDC_FILE       ?= $(PROJECT_DIR)/constraints/sve_slice.sdc

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

-include $(WORK_HOME)/floorplan.mk

export MAX_ROUTING_LAYER   = M6
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/slice/macros.tcl
export PDN_TCL             = $(FLOW_DIR)/slice/pdn.tcl
export IO_PLACER_H         = M4
export IO_PLACER_V         = M3 M5

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY        = 0.70
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/slice/pins.tcl

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

export ABSTRACT_SOURCE      = 3_6_place_repair_timing
