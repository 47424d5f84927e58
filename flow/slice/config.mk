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

# The flow unsets SDC_FILE before the tree's hook, which sources it again
export CONSTRAINTS_SDC = $(SDC_FILE)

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

# Each scan chain runs through one clock gate's registers before the next
export SCAN_ORDER           = clock_branch

# Upper levels of the scan enable tree stay within 60 um. Split by count
# alone, the second level had two nets across the slice, with 0.37 ns of
# slew at their far loads (slice route 9).
export SCAN_ENABLE_UPPER_SPAN = 60

# Each port's register is fixed next to its pin before the last global
# placement. After it the scan enable tree is built again, and every port
# buffer goes in front of its pin, so the top sees a buffer's own drive at
# each output and one buffer's load at each input.
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export PORT_BUFFER_PORTS     = *
export PORT_BUFFER_DEPTH     = 1.0

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export PRE_CTS_TCL            = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_WIRE_LAYER       = M5
export CLOCK_HELD_MACROS      = fakeram*
# LVT buffers and a looser leaf slew keep the tree shallow: every ps of
# insertion costs 10% of itself in on-chip variation between branches, on
# setup and on the scan chains' hold alike. The tree builder's slew target
# reads at the fast corner: a tree built for 55 ps reached 67.92 ps at TT on
# the extracted wires of its longest leaves (slice sign-off 2), so it is
# built for 40 ps, to stay under the 60 ps clock slew limit at TT.
export CTS_ARGS               = -repair_clock_nets -max_skew 30 -max_slew 40 \
                                -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# ------------------------------------------------------------------------------
# Timing repair, every stage from the tree on
# ------------------------------------------------------------------------------

# Hold is repaired 5 ps past zero, because the slice's registers meet the
# top's tree a few ps worse in flat timing than in the block alone.
export HOLD_SLACK_MARGIN      = 5

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Hold and setup are repaired once more on the extracted wires. Then each
# register behind an input with under 10 ps of hold at FF (15 ps behind a
# scan input) gets a buffer in front of its data pin. Sign-off reads those
# paths up to 6 ps and 11 ps worse than the flow, because it picks the
# budgets' reference register at one corner and the flow at both. A 15 ps
# margin on every input put 329 buffers into the DRAM port's corner and
# stopped detailed routing (slice route 10, build D).
export POST_DETAIL_ROUTE_TCL  = $(FLOW_DIR)/slice/post_route.tcl
export INPUT_HOLD_MARGIN      = 10
export SCAN_INPUT_HOLD_MARGIN = 15
export HOLD_ECO_CELL          = BUFx2_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Reports and GDS
# ------------------------------------------------------------------------------

# The stock stage reports time every input and stall where test_mode selects
# the clock ahead of the port budgets' reference pin. The flow's own stage
# reports (report_route.tcl, final_report.tcl) stand in.
export SKIP_REPORT_METRICS    = 1

# The SRAM views have no layout, so the GDS keeps them as empty cells
export GDS_ALLOW_EMPTY        = fakeram.*

# ------------------------------------------------------------------------------
# Final report and views
# ------------------------------------------------------------------------------

export POST_FINAL_REPORT_TCL  = $(FLOW_DIR)/final_report.tcl
export ABSTRACT_SOURCE        = 6_final
