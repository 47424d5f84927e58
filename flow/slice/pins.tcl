# ==============================================================================
# pins.tcl : slice pin edges
# ==============================================================================

# The top reaches the slice from the band above it, so every pin but the DRAM
# port's stands on the north edge. The DRAM port faces the die's south edge.
set_io_pin_constraint -region bottom:* -pin_names [get_ports {dram_*}]
set_io_pin_constraint -region top:* -pin_names [get_ports {req_* rsp_* seg_* ctl_* mbist_*}]
set_io_pin_constraint -region top:* -pin_names [get_ports {core_clk shift_clk rst_n test_mode scan_*}]
