# ==============================================================================
# port_buffers.tcl : port buffers kept through later repair
# ==============================================================================

# Timing repair may fold a port buffer into the logic behind it, which leaves
# the port without the buffer that sign-off requires. Once the ports are
# buffered, each port's own net is kept as it is, so later cells go between
# the buffer and the logic. Clock ports are left to the tree.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# A port whose net holds more than one buffer gets one now
proc port_buffer {bterm} {
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    return {}
  }
  set iterm [lindex $iterms 0]
  set inst  [$iterm getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return {}
  }
  if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
    return $inst
  }
  if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
    return $inst
  }
  return {}
}

set inserted 0
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  if {[llength [$net getITerms]] == 0} {
    continue
  }
  if {[port_buffer $bterm] eq {}} {
    $net setDoNotTouch 0
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] -buffer_name port_buffer
    set net [$bterm getNet]
    incr inserted
    if {[port_buffer $bterm] eq {}} {
      error "Ports: [$bterm getName] still has no buffer of its own"
    }
  }
  $net setDoNotTouch 1
  incr kept
}
puts "Ports: $kept port buffers kept, $inserted of them inserted here"
