# ==============================================================================
# hold_eco.tcl : delay buffers at the slices' DRAM ready pins
# ==============================================================================

# Each slice's dram_req_ready enables about 1,200 DRAM output and skid
# registers, and its view asks about 180 ps of hold there at FF. The top feeds
# the pin from its port through one port buffer, so the slice nearest its
# port can miss hold by a few ps while it keeps about 40 ps of setup at SS.
# The routed repair keeps 20 ps of setup in hand and adds nothing there, so
# a buffer goes in front of each such pin here, on the routed database.
set block  [ord::get_db_block]
set cell   $::env(HOLD_ECO_CELL)
extract_parasitics -ext_model_file $::env(RCX_RULES)

set pins {}
foreach pin [get_pins u_slice*/dram_req_ready] {
  set paths [find_timing_paths -to $pin -path_delay min -corner fast]
  if {[llength $paths] == 0} {
    error "Hold ECO: no hold path to [get_full_name $pin]"
  }
  set slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
  puts [format "Hold ECO: %s hold %.1f ps at fast" [get_full_name $pin] $slack]
  if {$slack < 0} {
    lappend pins $pin
  }
}

# ------------------------------------------------------------------------------
# Buffers, placement and routing
# ------------------------------------------------------------------------------

if {[llength $pins] > 0} {
  global_route -start_incremental
  foreach pin $pins {
    set slice [lindex [split [get_full_name $pin] /] 0]
    set feed  [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {[$feed getWire] ne "NULL"} {
      odb::dbWire_destroy [$feed getWire]
    }
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -buffer_name ${slice}_ready_hold -net_name ${slice}_ready_hold
    set net    [[$block findITerm [get_full_name $pin]] getNet]
    set buffer [[$net getFirstOutput] getInst]
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
    puts "Hold ECO: [$buffer getName] ($cell) in front of [get_full_name $pin]"
  }
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$::all_args
}
