# ==============================================================================
# pre_floorplan.tcl : barred cells and straight DRAM nets
# ==============================================================================

source $::env(FLOW_DIR)/dont_use.tcl

# The DRAM ports run straight onto the slice pins, so no repair may buffer
# them. Their pins are placed with the macros.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[regexp {^dram\d_} [$bterm getName]]} {
    [$bterm getNet] setDoNotTouch 1
  }
}
