# ==============================================================================
# pre_floorplan.tcl : barred cells and straight DRAM nets
# ==============================================================================

source $::env(FLOW_DIR)/dont_use.tcl

# The DRAM pins are placed under the slice pin of their net once the slices
# stand, so the repair of the floorplan stage keeps each net in one piece
# until then.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[regexp {^dram\d_} [$bterm getName]]} {
    [$bterm getNet] setDoNotTouch 1
  }
}
