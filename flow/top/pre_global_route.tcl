# ==============================================================================
# pre_global_route.tcl : RVT delay cells kept free for hold repair
# ==============================================================================

# The global route step bars DONT_USE_CELLS again before its own repair. The
# list is written out cell by cell here, without the RVT delay cells that the
# hold repair after the tree uses.
set barred {}
foreach cell [get_lib_cells $::env(DONT_USE_CELLS)] {
  set name [get_name $cell]
  if {![string match HB*xp67_ASAP7_75t_R $name] && $name ni $barred} {
    lappend barred $name
  }
}
set ::env(DONT_USE_CELLS) $barred
puts "Global route: [llength $barred] cells barred, RVT delay cells free"
