# ==============================================================================
# sve_top.sdc : clocks of the flat timing case, every mode
# ==============================================================================

# In func the test clock runs far faster than the registers allow, so setup
# fails there. Shift runs at the real rate.
set mode $::env(SIGNOFF_MODE)
set period [expr {$mode eq "func" ? 50 : 2500}]

create_clock -name test_clk -period $period [get_ports test_clk]
for {set phase 0} {$phase < 4} {incr phase} {
    set root [get_pins -of_objects [get_nets -of_objects [get_pins u_slice$phase/shift_clk]] \
                  -filter {direction == output}]
    set edges [list [expr {2 * $phase + 1}] [expr {2 * $phase + 5}] [expr {2 * $phase + 9}]]
    create_generated_clock -name shift_clk$phase -source [get_ports test_clk] -edges $edges $root
}
set_input_delay 0 -clock shift_clk0 [get_ports data_in]
set_output_delay 0 -clock shift_clk0 [get_ports data_out]
