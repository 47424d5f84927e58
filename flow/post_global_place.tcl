# ==============================================================================
# post_global_place.tcl : scan enable tree and port buffers
# ==============================================================================

source $::env(FLOW_DIR)/port_buffers.tcl
set edge_stage buffers
source $::env(FLOW_DIR)/edge_buffers.tcl

# The scan enable tree comes last, once the port cells stand at their pins:
# built ahead of them, it left an output register 170 um from its leaf and
# 0.57 ns of slew on its enable pin (slice sign-off 5).
source $::env(FLOW_DIR)/scan/enable_tree.tcl

# The macro placement leaves soft blockages in the strip under the end
# slices, as in a narrow channel. The legalizer honours them, and moved the
# DRAM port buffers up to 121 um along the strip, where global routing then
# overflowed, so they are removed once the buffers stand in the strip.
if {[info exists ::env(FLOORPLAN_SOUTH_STRIP)]} {
  set strip_top [expr {round($::env(FLOORPLAN_SOUTH_STRIP) * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set removed 0
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft] && [[$blockage getBBox] yMax] <= $strip_top} {
      odb::dbBlockage_destroy $blockage
      incr removed
    }
  }
  puts "Ports: $removed soft blockages removed from the strip"
}
