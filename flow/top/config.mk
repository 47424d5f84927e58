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
export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/top/pre_floorplan.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/top/floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/top/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/top/edge_pins.tcl
export PDN_TCL              = $(FLOW_DIR)/top/pdn.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/top/post_pdn.tcl
export IO_PLACER_H          = M4 M6
export IO_PLACER_V          = M5

# The divider's own flops run on test_clk and make the shift clocks
export SCAN_EXCLUDE         = *u_shift_clock_divider*

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY        = 0.60
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/top/pins.tcl

# Each scan chain runs through one clock gate's registers before the next
export SCAN_ORDER           = clock_branch

# The scan enable tree keeps its leaves; its upper levels, whose nets cross
# the die, are repaired for slew like any other net
export SCAN_ENABLE_KEEP_LEVELS = 1

# After the last global placement the scan enable tree is built again, and
# the DRAM port buffers go to the middle of the strip under the slices. The
# top has no register at a DRAM port.
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export PORT_BUFFER_PORTS     = dram*
export PORT_BUFFER_DEPTH     = 2.16

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The flow forgets SDC_FILE before the tree's hooks, which read the
# constraints again once port budgets can follow the tree
export TOP_CONSTRAINTS       := $(SDC_FILE)
export PRE_CTS_TCL            = $(FLOW_DIR)/top/cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/top/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Registers on port paths must lie within 5% of the period of their clock's
# mean arrival, so the tree's skew is bounded by the router's own option,
# which the clock tree target passes in. Without a slew target of its own the
# tree left 44 clock pins at 136.93 ps at TT against the 60 ps limit (top
# sign-off 2), so it is built for 45 ps, as the slice's is.
#
# The tree takes the slice's LVT buffers. On RVT buffers the slices' registers
# stood 40 ps ahead of the top's at SS but 5 ps behind at FF, so the hold
# repair turned the dram_req_ready port buffers into delay cells, which then
# missed setup by 15 ps.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_slew 45 $(PNR_CTS_SKEW) \
                                -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Delay cells that bring the slices' registers to the top's mean core_clk
# arrival, and that match the four shift phases at the slice pins. The
# slices' registers are aimed 40 ps after the mean as the placed tree gives
# it, which suits a slice whose DRAM inputs carry little hold delay of their
# own (top route 12); with slice route 8, which carried 470 ps of it, 100 ps
# served instead (top route 11).
export SLICE_CLOCK_CELL       = BUFx4_ASAP7_75t_L
export SLICE_CLOCK_TOLERANCE  = 15
export SLICE_CLOCK_LEAD       = 40
export SHIFT_PHASE_CELL       = BUFx4_ASAP7_75t_L
export SHIFT_PHASE_TOLERANCE  = 20

# ------------------------------------------------------------------------------
# Repair and routing
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/top/pre_global_route.tcl

# Setup and hold are repaired once more on the extracted wires. Sign-off's
# extraction read the long nets into the slices about 3% slower than the
# flow's, so a north input of u_slice3 that met setup by 14.6 ps here missed
# by 4.7 ps there, and two hold cells at 304 ps and 313 ps read 321 ps against
# the 320 ps limit (top route 7). Setup is repaired to 20 ps and slew to 10%
# under the limit.
export POST_DETAIL_ROUTE_TCL  = $(PROJECT_DIR)/tools/routed_repair.tcl
export ROUTED_SETUP_MARGIN    = 20
export ROUTED_SLEW_MARGIN     = 10

export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 0
export SKIP_REPORT_METRICS    = 1

# ------------------------------------------------------------------------------
# Final report and GDS
# ------------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL   = $(FLOW_DIR)/top/final.tcl

# The slices' GDS is merged in. The SRAMs have no GDS in the kit.
SLICE_GDS                    ?= $(ABSTRACT_DIR)/../results/asap7/sve_slice/base/6_final.gds
export ADDITIONAL_GDS         = $(SLICE_GDS)
export GDS_ALLOW_EMPTY        = fakeram.*
