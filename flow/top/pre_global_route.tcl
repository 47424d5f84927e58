# ==============================================================================
# pre_global_route.tcl : RVT delay cells kept for the hold repair
# ==============================================================================

# The stage's repair sizes and buffers with the delay cells still barred, so
# that only its hold repair places them. Freed for the whole repair, they
# also took the place of 1,664 slew and setup buffers, which then counted as
# hold cells (top route 7).
set ::delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
if {[info commands stock_repair_timing_helper] eq ""} {
  rename repair_timing_helper stock_repair_timing_helper
  proc repair_timing_helper {args} {
    stock_repair_timing_helper -setup {*}$args
    unset_dont_use $::delay_cells
    stock_repair_timing_helper -hold {*}$args
    set_dont_use $::delay_cells
  }
}
puts "Global route: [llength $::delay_cells] RVT delay cells freed for the hold repair only"
