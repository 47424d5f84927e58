# ==============================================================================
# pins.tcl : west edge for APB, test, resets and scan
# ==============================================================================

# The west edge above the slices and their channel holds every pin that the
# floorplan has not placed on the notch or under a slice.
set bottom [lindex $::env(FLOORPLAN_BAND) 0]
set top    [lindex $::env(FLOORPLAN_NOTCH) 3]
set_io_pin_constraint -region left:$bottom-$top \
  -pin_names [get_ports {apb_* irq core_rst_n test_* scan_* shift_clk_out}]
