# ==============================================================================
# config.mk : top level in the layout flow
# ==============================================================================

export PROJECT_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export DESIGN_NAME     = sve_top
export DESIGN_NICKNAME = sve_top
MACROS                 = fakeram7_64x256 fakeram_256x64

include $(PROJECT_DIR)/flow/common.mk

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

export SDC_FILE       ?= $(PROJECT_DIR)/constraints/sve_top.sdc

# The four slices are hardened blocks, read as their abstract and one timing
# view per corner
ABSTRACT_DIR          ?= $(PROJECT_DIR)/build/flow/slice/abstract
export ADDITIONAL_LEFS         += $(ABSTRACT_DIR)/sve_slice.lef
export ADDITIONAL_LIBS         += $(ABSTRACT_DIR)/sve_slice_slow.lib
export ADDITIONAL_SLOW_LIBS     = $(ABSTRACT_DIR)/sve_slice_slow.lib
export ADDITIONAL_TYPICAL_LIBS  = $(ABSTRACT_DIR)/sve_slice_typical.lib
export ADDITIONAL_FAST_LIBS     = $(ABSTRACT_DIR)/sve_slice_fast.lib

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

-include $(WORK_HOME)/floorplan.mk

export MAX_ROUTING_LAYER    = M7
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/top/floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/top/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/top/edge_pins.tcl
export PDN_TCL              = $(FLOW_DIR)/top/pdn.tcl
export IO_PLACER_H          = M4 M6
export IO_PLACER_V          = M5

# The divider's own flops run on test_clk and make the shift clocks
export SCAN_EXCLUDE         = *u_shift_clock_divider*

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY        = 0.60
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/top/pins.tcl
