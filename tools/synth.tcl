# ==============================================================================
# synth.tcl : gatesyn synthesis of one level
# ==============================================================================
#
# gatesyn tools/synth.tcl LEVEL OUT, from the repository root, with the
# libraries, LEF files and barred cells in the environment (tools/tools.mk).

lassign $argv level out
file mkdir $out

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

read_liberty $::env(SYNTH_LIBS)
read_lef $::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# Packages first, then every module; the macro models stay out, so the
# fakeram cells come from their Liberty views.
set packages [lsort [glob rtl/*_pkg.sv]]
set modules  {}
foreach file [lsort [glob rtl/*.sv]] {
    if {$file ni $packages} {
        lappend modules $file
    }
}
read_rtl -top $level {*}$packages {*}$modules

# The slice is a hardened block of the top
if {$level eq "sve_top"} {
    read_rtl -blackbox sve_slice
}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Every register keeps its name and polarity, so that the sign-off RTL check
# and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set sdc_mode func
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# Clock gates (library cells in sve_clock_gate) and clock muxes stay as
# written, also where a gate is always open, so the layout sees one cell for
# each and the mux output keeps its net name.
set clock_cells [concat \
    [get_cells -hierarchical -quiet -filter {ref_name =~ ICG*}] \
    [get_cells -hierarchical -quiet *clock_mux]]
if {[llength $clock_cells]} {
    set_dont_touch $clock_cells
}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results        > $out/results.txt
report_estimate       > $out/estimate.txt
report_cell_usage     > $out/cell_usage.txt
report_check_types    > $out/design_rules.txt
write_netlist           $out/$level.v
write_register_record   $out/registers.tsv

# ------------------------------------------------------------------------------
# Cell counts
# ------------------------------------------------------------------------------

set counts [dict create cells 0 logic_cells 0 buffers 0 inverters 0 ties 0 \
    flops 0 latches 0 clock_gates 0 macros 0 blocks 0 rvt 0 lvt 0 slvt 0]
set area 0.0
foreach cell [get_cells *] {
    set kind [get_property $cell ref_name]
    if {[string match fakeram* $kind]} {
        dict incr counts macros
        continue
    }
    if {$kind eq "sve_slice"} {
        dict incr counts blocks
        continue
    }
    dict incr counts cells
    set area [expr {$area + [get_property $cell area]}]
    switch -glob -- $kind {
        BUF* - HB*       { dict incr counts buffers }
        INV* - CKINV*    { dict incr counts inverters }
        TIE*             { dict incr counts ties }
        DFF* - SDF*      { dict incr counts flops }
        DHL* - DLL*      { dict incr counts latches }
        ICG*             { dict incr counts clock_gates }
    }
    switch -glob -- $kind {
        *_ASAP7_75t_SL   { dict incr counts slvt }
        *_ASAP7_75t_L    { dict incr counts lvt }
        *_ASAP7_75t_R    { dict incr counts rvt }
    }
}
dict set counts logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]

set report [open $out/counts.txt w]
puts $report [format "%-16s %s" level $level]
dict for {name value} $counts {
    puts $report [format "%-16s %d" $name $value]
}
set cells [expr {max(1, [dict get $counts cells])}]
puts $report [format "%-16s %.2f" slvt_percent [expr {100.0 * [dict get $counts slvt] / $cells}]]
puts $report [format "%-16s %.1f" cell_area_um2 $area]
close $report
