# ==============================================================================
# clock_slew.tcl : clock pin slews at TT on routed parasitics
# ==============================================================================

# Reads one routed level with the typical corner's views and the flow's own
# extraction, and lists the clock pins over the sign-off limit and the leaf
# nets that drive the slowest edges. Slews are in ps, as in the views.
set limit 60.0

foreach vt {RVT LVT SLVT} {
  foreach view [glob $::env(KIT_LIB_DIR)/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*] {
    read_liberty $view
  }
}
foreach view [concat [glob $::env(KIT_LIB_DIR)/fakeram*.lib] $::env(BLOCK_VIEWS)] {
  read_liberty $view
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Clock pins of registers, clock gates and SRAMs
# ------------------------------------------------------------------------------

set pins [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]]
if {[llength $pins] == 0} {
  error "clock_slew: no clock pins found in $::env(DESIGN)"
}
set over 0
set rows {}
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    continue
  }
  if {$slew > $limit} {
    incr over
  }
  lappend rows [list $slew [get_full_name $pin]]
}
set rows [lsort -real -decreasing -index 0 $rows]
lassign [lindex $rows 0] worst worst_pin
puts [format "clock pin slew at TT: worst %.2f ps at %s, %d of %d pins over %.0f ps" \
        $worst $worst_pin $over [llength $rows] $limit]

# ------------------------------------------------------------------------------
# Slowest leaves
# ------------------------------------------------------------------------------

set seen {}
foreach row [lrange $rows 0 200] {
  lassign $row slew name
  set net [get_nets -of_objects [get_pins $name]]
  if {[dict exists $seen [get_full_name $net]] || [dict size $seen] >= 5} {
    continue
  }
  dict set seen [get_full_name $net] 1
  set driver [get_pins -of_objects $net -filter {direction == output}]
  set loads [llength [get_pins -of_objects $net -filter {direction == input}]]
  puts [format "  %6.2f ps  %s, driven by %s (%s), %d loads" $slew $name [get_full_name $driver] \
          [get_property [get_cells -of_objects $driver] ref_name] $loads]
}
