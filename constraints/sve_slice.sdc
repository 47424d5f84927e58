# ==============================================================================
# sve_slice.sdc : slice partition constraints, every mode
# ==============================================================================
#
# Times in ps, loads in fF. The mode comes from SIGNOFF_MODE (func, shift,
# capture), else from sdc_mode. Without either, test_mode and scan_en stay free
# and both clocks are defined, as the layout flow needs for hold repair of the
# shift paths.

# ==============================================================================
# Mode
# ==============================================================================

set mode flow
foreach name {::SIGNOFF_MODE ::env(SIGNOFF_MODE) ::sdc_mode ::env(SDC_MODE)} {
    if {[info exists $name]} {
        set mode [set $name]
        break
    }
}
if {$mode ni {func shift capture flow}} {
    error "sve_slice.sdc: unknown mode '$mode'"
}
set functional [expr {$mode in {func flow}}]
set test       [expr {$mode in {shift capture flow}}]

source /opt/signoff/sdc.tcl

# ==============================================================================
# Clocks
# ==============================================================================

if {$functional} {
    create_clock -name core_clk -period 952 [get_ports core_clk]
    set_clock_uncertainty -setup 28.6 [get_clocks core_clk]
}
if {$test} {
    create_clock -name shift_clk -period 10000 [get_ports shift_clk]
    set_clock_uncertainty -setup 300 [get_clocks shift_clk]
}
set_clock_uncertainty -hold 10 [all_clocks]

# ==============================================================================
# Modes
# ==============================================================================

# Scan enable and test mode are static in each mode
switch $mode {
    func {
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 1 [get_ports scan_en]
    }
    capture {
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
}

# The shift clock is stopped in func, and the core clock in shift and capture,
# so no clock of the other mode reaches a register.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports shift_clk]
}
if {$mode in {shift capture}} {
    set_case_analysis 0 [get_ports core_clk]
}

# The reset is held inactive in shift and capture
if {$mode in {shift capture}} {
    set_case_analysis 1 [get_ports rst_n]
}

# The flow sees both clocks at once. The clock mux passes exactly one of them,
# selected by test_mode, so they never time against each other.
if {$mode eq "flow"} {
    set_clock_groups -logically_exclusive -group [get_clocks core_clk] -group [get_clocks shift_clk]
}

# ==============================================================================
# Derates
# ==============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ==============================================================================
# Drivers and loads
# ==============================================================================

# Left out where the slice's timing views are written, because the view would
# count the driver into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ==============================================================================
# Port groups
# ==============================================================================

set north_inputs  [get_ports -filter {direction == input}  {req_* rsp_* seg_* ctl_* mbist_*}]
set north_outputs [get_ports -filter {direction == output} {req_* rsp_* seg_* ctl_* mbist_*}]
set dram_inputs   [get_ports -filter {direction == input}  dram_*]
set dram_outputs  [get_ports -filter {direction == output} dram_*]
set scan_inputs   [get_ports scan_in*]
set scan_outputs  [get_ports scan_out*]

# ==============================================================================
# Functional interfaces
# ==============================================================================

# Budgets count from the mean clock arrival at the registers
if {$functional} {
    set core [at_mean_arrival core_clk]

    # North ports to the top: both sides are registered, so each level gets
    # half the period
    set_input_delay  {*}$core -max 476 $north_inputs
    set_input_delay  {*}$core -min 0   $north_inputs
    set_output_delay {*}$core -max 476 $north_outputs
    set_output_delay {*}$core -min 0   $north_outputs

    # DRAM port: the top's budget plus 50 ps for the top's port buffer and
    # its feed through the strip under the slice. The inputs may change 50 ps
    # ahead of the mean arrival that the budget counts from, so that the
    # slice keeps hold margin of its own.
    set_input_delay  {*}$core -max 430 $dram_inputs
    set_input_delay  {*}$core -min -50 $dram_inputs

    # dram_req_ready loads every output and skid register of the DRAM port
    # (about 1,200 enables). At the top its feed and the slices' clock
    # balance took 43 ps more than the 50 ps above (top route 6 at sign-off),
    # so the slice keeps its own path from the pin 70 ps shorter. Its early
    # margin is left to the top's feed, because hold cells that the margin
    # put on the shared enable path missed that budget by 29 ps.
    set_input_delay  {*}$core -max 500 [get_ports dram_req_ready]
    set_input_delay  {*}$core -min 0   [get_ports dram_req_ready]
    set_output_delay {*}$core -max 450 $dram_outputs
    set_output_delay {*}$core -min 0   $dram_outputs

    # Scan pins carry nothing in func but stay timed at the core clock: the
    # top's 100 ps plus its route from the west edge, half the period in all
    set_input_delay  {*}$core -max 476 $scan_inputs
    set_input_delay  {*}$core -min 0   $scan_inputs
    set_output_delay {*}$core -max 476 $scan_outputs
    set_output_delay {*}$core -min 0   $scan_outputs
}

# ==============================================================================
# Test interfaces
# ==============================================================================

# In the flow these delays are added to the functional ones
if {$test} {
    set add   [expr {$mode eq "flow" ? "-add_delay" : ""}]
    set shift [at_mean_arrival shift_clk]

    # North ports: half of the 2.5 ns window between neighbouring phases
    set_input_delay  {*}$shift -max 8750 {*}$add $north_inputs
    set_input_delay  {*}$shift -min 0    {*}$add $north_inputs
    set_output_delay {*}$shift -max 8750 {*}$add $north_outputs
    set_output_delay {*}$shift -min 0    {*}$add $north_outputs

    # DRAM port: the top's budget plus 0.5 ns for its feed
    set_input_delay  {*}$shift -max 4500 {*}$add $dram_inputs
    set_input_delay  {*}$shift -min 2000 {*}$add $dram_inputs
    set_output_delay {*}$shift -max 4500 {*}$add $dram_outputs
    set_output_delay {*}$shift -min 0    {*}$add $dram_outputs

    # Scan chains: the top's budget plus 1.5 ns for its route from the west edge
    set_input_delay  {*}$shift -max 5500 {*}$add $scan_inputs
    set_input_delay  {*}$shift -min 2000 {*}$add $scan_inputs
    set_output_delay {*}$shift -max 5500 {*}$add $scan_outputs
    set_output_delay {*}$shift -min 0    {*}$add $scan_outputs
}

# Scan enable switches in the flow only; every other mode holds it
if {$mode eq "flow"} {
    set_input_delay  {*}$shift -max 5500 [get_ports scan_en]
    set_input_delay  {*}$shift -min 2000 [get_ports scan_en]
}

# ==============================================================================
# Asynchronous inputs
# ==============================================================================

# rst_n is the top's synchronized reset, synchronized again here by
# sve_reset_sync, whose two flops are the only ones with an asynchronous
# clear. The assertion is bounded to those clears, to half the period like
# every north port, and has no hold check. Its further paths through the
# clear to the synchronous resets are timed from the synchronizer's clock.
if {$functional} {
    set_max_delay 476 -ignore_clock_latency -from [get_ports rst_n] -to [all_registers -async_pins]
    set_false_path -hold                    -from [get_ports rst_n]
}
