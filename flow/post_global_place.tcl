# ==============================================================================
# post_global_place.tcl : scan enable tree and port buffers
# ==============================================================================

source $::env(FLOW_DIR)/scan/enable_tree.tcl
source $::env(FLOW_DIR)/port_buffers.tcl
set edge_stage buffers
source $::env(FLOW_DIR)/edge_buffers.tcl
