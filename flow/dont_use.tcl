# ==============================================================================
# dont_use.tcl : barred cells, ahead of the floorplan's timing repair
# ==============================================================================

# The stock floorplan step repairs timing before any step sets the barred
# cells, and would swap cells to SLVT.
set_dont_use $::env(DONT_USE_CELLS)
