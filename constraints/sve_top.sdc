# ==============================================================================
# sve_top.sdc : top level constraints, every mode
# ==============================================================================
#
# Times in ps, loads in fF. The mode comes from SIGNOFF_MODE (func, shift,
# capture), else from sdc_mode. Without either, test_mode and scan_en stay free
# and both clock sets are defined, as the layout flow needs for hold repair of
# the shift paths.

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
    error "sve_top.sdc: unknown mode '$mode'"
}
set functional [expr {$mode in {func flow}}]
set test       [expr {$mode in {shift capture flow}}]

source /opt/signoff/sdc.tcl

# ==============================================================================
# Clocks
# ==============================================================================

# Core and APB
if {$functional} {
    create_clock -name core_clk -period 952   [get_ports core_clk]
    create_clock -name apb_clk  -period 10000 [get_ports apb_clk]
}

# Test clock, in every mode. In func it clocks only the divider, whose
# phases the test_mode gates hold low.
create_clock -name test_clk -period 2500 [get_ports test_clk]

# Gated divider phases, found where each enters its slice, so that the
# names of synthesis do not matter. After the clock tree this is the last
# cell of the phase's trunk.
for {set phase 0} {$phase < 4} {incr phase} {
    set phase_root($phase) [get_pins -of_objects [get_nets -of_objects [get_pins u_slice$phase/shift_clk]] \
                                -filter {direction == output}]
}

# The top's own registers take shift_clk0 at the second input of each of its
# clock muxes, and the tester at shift_clk_out, each of which the tree feeds
# on a branch apart from slice 0's trunk. The search stays at the top,
# because the slices hold muxes of their own.
set mux_shift_pins [get_pins -of_objects [get_cells *clock_mux.u_select_gate] \
                        -filter {lib_pin_name == B1}]
set out_root [get_pins -of_objects [get_nets shift_clk_out] -filter {direction == output}]

# The four shift phases rise at k x 2.5 ns, k test_clk periods apart
if {$test} {
    for {set phase 0} {$phase < 4} {incr phase} {
        set edges [list [expr {2 * $phase + 1}] [expr {2 * $phase + 5}] [expr {2 * $phase + 9}]]
        set roots $phase_root($phase)
        if {$phase == 0} {
            set roots [concat $roots $mux_shift_pins]
            if {[get_full_name $out_root] ne [get_full_name $phase_root(0)]} {
                lappend roots $out_root
            }
        }
        create_generated_clock -name shift_clk$phase -source [get_ports test_clk] -edges $edges $roots
    }

    # shift_clk0 forwarded to the tester
    create_generated_clock -name shift_clk_out -source $out_root -master_clock shift_clk0 \
        -divide_by 1 [get_ports shift_clk_out]
}

# Uncertainty: setup 3% of the period, hold 10 ps
if {$functional} {
    set_clock_uncertainty -setup 28.6 [get_clocks core_clk]
    set_clock_uncertainty -setup 300  [get_clocks apb_clk]
}
if {$test} {
    set_clock_uncertainty -setup 300  [get_clocks {shift_clk0 shift_clk1 shift_clk2 shift_clk3 shift_clk_out}]
}
set_clock_uncertainty -setup 75 [get_clocks test_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# ==============================================================================
# Modes
# ==============================================================================

# Scan enable and test mode are static in each mode. In func test_mode also
# closes the gates behind the divider, so no shift clock reaches a register,
# a slice or shift_clk_out, whether or not test_clk runs.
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

# The core and APB clocks are stopped in shift and capture, so no clock of
# func reaches a register
if {$mode in {shift capture}} {
    set_case_analysis 0 [get_ports {core_clk apb_clk}]
}

# The resets are held inactive in shift and capture
if {$mode in {shift capture}} {
    set_case_analysis 1 [get_ports {core_rst_n apb_rst_n}]
}

# The flow sees both clock sets at once. The clock muxes pass exactly one set,
# selected by test_mode, so the two sets never time against each other.
if {$mode eq "flow"} {
    set_clock_groups -logically_exclusive \
        -group [get_clocks {core_clk apb_clk}] \
        -group [get_clocks {shift_clk0 shift_clk1 shift_clk2 shift_clk3 shift_clk_out}]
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

# Left out where a level's timing views are written, because the view would
# count the driver into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ==============================================================================
# Port groups
# ==============================================================================

set host_inputs   [get_ports -filter {direction == input}  host_*]
set host_outputs  [get_ports -filter {direction == output} host_*]
set apb_inputs    [get_ports -filter {direction == input}  {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs   [get_ports -filter {direction == output} {apb_* irq}]
for {set slice 0} {$slice < 4} {incr slice} {
    set dram_inputs($slice)  [get_ports -filter {direction == input}  dram${slice}_*]
    set dram_outputs($slice) [get_ports -filter {direction == output} dram${slice}_*]
}

# Scan pins: the top's own chains first, then those of slice 0 to 3. The
# chain counts follow from the port widths of the two levels.
set scan_width   [llength [get_ports scan_in*]]
set slice_chains [llength [get_pins u_slice0/scan_in*]]
set top_chains   [expr {$scan_width - 4 * $slice_chains}]
set scan_in_names(top)  {}
set scan_out_names(top) {}
for {set bit 0} {$bit < $top_chains} {incr bit} {
    lappend scan_in_names(top)  scan_in\[$bit\]
    lappend scan_out_names(top) scan_out\[$bit\]
}
for {set slice 0} {$slice < 4} {incr slice} {
    set scan_in_names($slice)  {}
    set scan_out_names($slice) {}
    for {set chain 0} {$chain < $slice_chains} {incr chain} {
        set bit [expr {$top_chains + $slice * $slice_chains + $chain}]
        lappend scan_in_names($slice)  scan_in\[$bit\]
        lappend scan_out_names($slice) scan_out\[$bit\]
    }
}

# ==============================================================================
# Functional interfaces
# ==============================================================================

# Budgets count from the mean clock arrival at the registers
if {$functional} {
    set core [at_mean_arrival core_clk]
    set apb  [at_mean_arrival apb_clk]

    # Host, from and to the adjacent controller
    set_input_delay  {*}$core -max 330 $host_inputs
    set_input_delay  {*}$core -min 0   $host_inputs
    set_output_delay {*}$core -max 330 $host_outputs
    set_output_delay {*}$core -min 0   $host_outputs

    # DRAM channels, wired through to the slices
    for {set slice 0} {$slice < 4} {incr slice} {
        set_input_delay  {*}$core -max 380 $dram_inputs($slice)
        set_input_delay  {*}$core -min 0   $dram_inputs($slice)
        set_output_delay {*}$core -max 400 $dram_outputs($slice)
        set_output_delay {*}$core -min 0   $dram_outputs($slice)
    }

    # APB and interrupt
    set_input_delay  {*}$apb -max 4000 $apb_inputs
    set_input_delay  {*}$apb -min 0    $apb_inputs
    set_output_delay {*}$apb -max 4000 $apb_outputs
    set_output_delay {*}$apb -min 0    $apb_outputs

    # Scan pins keep the core clock's budget, so their hold stays checked
    set_input_delay  {*}$core -max 100 [get_ports scan_in*]
    set_input_delay  {*}$core -min 0   [get_ports scan_in*]
    set_output_delay {*}$core -max 100 [get_ports scan_out*]
    set_output_delay {*}$core -min 0   [get_ports scan_out*]

    # Setup of the scan pins is false at the core clock. With scan_en held at
    # 0 every scan flop loads its functional input, so scan_in reaches no
    # register value, and scan_out is read only by the tester in shift. The
    # hold check stays, because a scan_in edge still reaches the flops' scan
    # inputs. Shift and capture time these pins on their shift clocks.
    set_false_path -setup -from [get_ports scan_in*] -to [get_clocks core_clk]
    set_false_path -setup -from [get_clocks core_clk] -to [get_ports scan_out*]

    # The APB domain's chain starts at a scan_in pin budgeted at the core
    # clock, so that path is a crossing. It keeps a bound of one APB period,
    # as the crossing's value is as idle there as on any other chain, and its
    # hold check goes with the crossing's below.
    set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks apb_clk]
}

# In func test_mode holds the gate of shift_clk_out low, so no path reaches
# it. It keeps the scan pins' budget at the core clock, so that every output
# has a delay in every mode. The flow leaves it out, since there the port is
# the forwarded shift clock.
if {$mode eq "func"} {
    set_output_delay {*}$core -max 100 [get_ports shift_clk_out]
    set_output_delay {*}$core -min 0   [get_ports shift_clk_out]
}

# ==============================================================================
# Test interfaces
# ==============================================================================

# Each port is timed on the shift phase of the logic behind it: the top and
# slice 0 on shift_clk0, slice k on shift_clk k. In the flow these delays are
# added to the functional ones.
if {$test} {
    set add [expr {$mode eq "flow" ? "-add_delay" : ""}]
    for {set phase 0} {$phase < 4} {incr phase} {
        set shift($phase) [at_mean_arrival shift_clk$phase]
    }

    # Host, APB and interrupt
    set_input_delay  {*}$shift(0) -max 4000 {*}$add [concat $host_inputs $apb_inputs]
    set_input_delay  {*}$shift(0) -min 2000 {*}$add [concat $host_inputs $apb_inputs]
    set_output_delay {*}$shift(0) -max 4000 {*}$add [concat $host_outputs $apb_outputs]
    set_output_delay {*}$shift(0) -min 0    {*}$add [concat $host_outputs $apb_outputs]

    # Scan chains of the top
    set_input_delay  {*}$shift(0) -max 4000 {*}$add [get_ports $scan_in_names(top)]
    set_input_delay  {*}$shift(0) -min 2000 {*}$add [get_ports $scan_in_names(top)]
    set_output_delay {*}$shift(0) -max 4000 {*}$add [get_ports $scan_out_names(top)]
    set_output_delay {*}$shift(0) -min 0    {*}$add [get_ports $scan_out_names(top)]

    # DRAM channels and scan chains of each slice
    for {set slice 0} {$slice < 4} {incr slice} {
        set_input_delay  {*}$shift($slice) -max 4000 {*}$add $dram_inputs($slice)
        set_input_delay  {*}$shift($slice) -min 2000 {*}$add $dram_inputs($slice)
        set_output_delay {*}$shift($slice) -max 4000 {*}$add $dram_outputs($slice)
        set_output_delay {*}$shift($slice) -min 0    {*}$add $dram_outputs($slice)
        set_input_delay  {*}$shift($slice) -max 4000 {*}$add [get_ports $scan_in_names($slice)]
        set_input_delay  {*}$shift($slice) -min 2000 {*}$add [get_ports $scan_in_names($slice)]
        set_output_delay {*}$shift($slice) -max 4000 {*}$add [get_ports $scan_out_names($slice)]
        set_output_delay {*}$shift($slice) -min 0    {*}$add [get_ports $scan_out_names($slice)]
    }
}

# The flow times both corners in one session, where a divided clock takes
# the slow corner's latency up to the divider at the fast corner as well. The
# slices' DRAM outputs then miss hold against their shift phases by far more
# than they do with each corner timed alone, where top route 4 left them 270
# ps or more to spare after 12,000 hold cells. The flow leaves out that hold
# check, and shift and capture keep it.
if {$mode eq "flow"} {
    for {set slice 0} {$slice < 4} {incr slice} {
        set_false_path -hold -from [get_clocks shift_clk$slice] -to $dram_outputs($slice)
    }
}

# Scan enable switches in the flow only; every other mode holds it. The
# tester changes it only with every shift clock stopped for at least one
# period, so its setup is bounded to that period from the port, and not to
# the 2.5 ns between shift_clk0 and the next phase. Its hold stays timed.
if {$mode eq "flow"} {
    set_input_delay  {*}$shift(0) -max 4000 [get_ports scan_en]
    set_input_delay  {*}$shift(0) -min 2000 [get_ports scan_en]
    set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]
}

# ==============================================================================
# Asynchronous inputs and crossings
# ==============================================================================

if {$functional} {
    # The resets assert asynchronously and are released through sve_reset_sync,
    # whose flops are the only ones with an asynchronous clear. Each assertion
    # is bounded to those clears, to one period of its clock, and has no hold
    # check.
    set_max_delay 952   -ignore_clock_latency -from [get_ports core_rst_n] -to [all_registers -async_pins]
    set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n]  -to [all_registers -async_pins]
    set_false_path -hold                      -from [get_ports {core_rst_n apb_rst_n}]

    # The APB bridge takes the core reset as data, through an sve_sync that
    # synchronizes both edges. Its first stage is bounded to one APB period,
    # and the hold check goes with the other reset paths above.
    set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks apb_clk]

    # The synchronized core reset enters each slice at rst_n, where it clears
    # the slice's own synchronizer and closes the slice's ports, with no clock
    # edge between. As a core_clk cycle that assertion would carry the slice's
    # reset gates against the DRAM port budget. It is bounded instead to two
    # periods from the top's synchronizer to the channel's register and to
    # every slice register, well inside the 16-cycle minimum reset, and has
    # no hold check. The slice resynchronizes the release.
    set_max_delay 1904 -ignore_clock_latency -through [get_pins u_slice*/rst_n]
    set_false_path -hold                     -through [get_pins u_slice*/rst_n]

    # In test mode rst_n follows core_rst_n, which shift and capture hold
    # inactive, so no shift clock times a path through it, and test_mode
    # itself is static. Only the flow's combined mode sees such paths, and
    # there the bound above would also override the clock groups against the
    # DRAM ports' shift budgets.
    if {$mode eq "flow"} {
        set shift_clocks [get_clocks {shift_clk0 shift_clk1 shift_clk2 shift_clk3}]
        set_false_path -from [list $shift_clocks [get_ports {core_rst_n test_mode}]] -through [get_pins u_slice*/rst_n]
        set_false_path -through [get_pins u_slice*/rst_n] -to $shift_clocks
    }

    # The APB bridge crosses to the register file by a request and acknowledge
    # handshake through sve_sync; the address and data it qualifies are held
    # until the acknowledge returns. One core period bounds every crossing
    # path, so the data settles before the synchronized request is seen.
    set_max_delay 952 -ignore_clock_latency -from [get_clocks apb_clk]  -to [get_clocks core_clk]
    set_false_path -hold                    -from [get_clocks apb_clk]  -to [get_clocks core_clk]
    set_max_delay 952 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
    set_false_path -hold                    -from [get_clocks core_clk] -to [get_clocks apb_clk]
}
