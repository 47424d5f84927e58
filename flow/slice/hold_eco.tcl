# ==============================================================================
# hold_eco.tcl : delay buffers at the slice's input registers
# ==============================================================================

# The input budgets count from the register whose clock arrives nearest the
# mean. Sign-off times one corner at a time and picks it at FF, while the
# flow picks it over both corners, so sign-off reads hold from the inputs
# worse than the flow does, by up to 6 ps at the DRAM inputs and 11 ps at the
# scan inputs (slice route 10). Each register behind an input with less hold
# at FF than its group's margin gets one buffer in front of its data pin,
# unless the pin lacks 40 ps of setup at SS for it.
set block  [ord::get_db_block]
set cell   $::env(HOLD_ECO_CELL)
extract_parasitics -ext_model_file $::env(RCX_RULES)

set groups [list [all_inputs -no_clocks] $::env(INPUT_HOLD_MARGIN) \
                 [get_ports scan_in*]    $::env(SCAN_INPUT_HOLD_MARGIN)]
set pins {}
set kept 0
foreach {ports margin} $groups {
  set paths [find_timing_paths -from $ports -path_delay min -corner fast \
               -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
  foreach path $paths {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port] || [dict exists $pins [get_full_name $pin]]} {
      continue
    }
    set late [find_timing_paths -to $pin -path_delay max -corner slow]
    set setup [tcl::mathfunc::min {*}[lmap late_path $late {get_property $late_path slack}]]
    if {$setup < 40} {
      puts [format "Input hold ECO: %s left, hold %.1f ps, setup %.1f ps" \
              [get_full_name $pin] [get_property $path slack] $setup]
      incr kept
      continue
    }
    dict set pins [get_full_name $pin] [get_property $path slack]
  }
}
puts "Input hold ECO: [dict size $pins] register inputs under their margin of hold at fast, $kept left for their setup"

# ------------------------------------------------------------------------------
# Buffers, placement and routing
# ------------------------------------------------------------------------------

if {[dict size $pins] > 0} {
  global_route -start_incremental
  set feeds {}
  dict for {name slack} $pins {
    set feed [[$block findITerm $name] getNet]
    if {$feed ni $feeds && [$feed getWire] ne "NULL"} {
      odb::dbWire_destroy [$feed getWire]
    }
    lappend feeds $feed
  }
  set index 0
  dict for {name slack} $pins {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
      -buffer_name input_hold_$index -net_name input_hold_$index
    set net [[$block findITerm $name] getNet]
    [[$net getFirstOutput] getInst] setDoNotTouch 1
    $net setDoNotTouch 1
    incr index
  }
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$::all_args
}
