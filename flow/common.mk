# ==============================================================================
# common.mk : platform, libraries and corners of both levels
# ==============================================================================

export PROJECT_DIR  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR      = $(PROJECT_DIR)/flow

# ------------------------------------------------------------------------------
# Platform and corners
# ------------------------------------------------------------------------------

export PLATFORM        = asap7
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast

PLATFORM_LIB           = $(FLOW_HOME)/platforms/asap7/lib/NLDM
PLATFORM_LEF           = $(FLOW_HOME)/platforms/asap7/lef

# The macros ship one typical view, which stands in every corner
MACRO_LIBS             = $(foreach macro,$(MACROS),$(PLATFORM_LIB)/$(macro).lib)
export ADDITIONAL_LEFS += $(foreach macro,$(MACROS),$(PLATFORM_LEF)/$(macro).lef)
export ADDITIONAL_LIBS += $(MACRO_LIBS)

export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(ADDITIONAL_SLOW_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) $(ADDITIONAL_TYPICAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(ADDITIONAL_FAST_LIBS)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL     = $(FLOW_DIR)/dont_use.tcl
export TAPCELL_TCL           = $(FLOW_DIR)/tapcell.tcl
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4

# Macros are placed by script; the stock placer only keeps cells off them
export MACRO_PLACE_HALO      = 2 2

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAIN_LIMIT       = 300
export SCAN_ENABLE_FANOUT     = 32
export SCAN_ENABLE_SPAN       = 20

export POST_FLOORPLAN_TCL               ?= $(FLOW_DIR)/scan/swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL     = $(FLOW_DIR)/scan/stitch.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL  = $(FLOW_DIR)/dont_use.tcl
