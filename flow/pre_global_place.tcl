# ==============================================================================
# pre_global_place.tcl : port registers behind their pins
# ==============================================================================

set edge_stage registers
source $::env(FLOW_DIR)/edge_buffers.tcl
