# ==============================================================================
# dont_use.tcl : barred cells, ahead of the floorplan's timing repair
# ==============================================================================

# The stock floorplan step and the repair after placement run without the
# barred cells set, and would swap cells to SLVT.
set_dont_use $::env(DONT_USE_CELLS)
