# ==============================================================================
# shift_ir.tcl : static IR drop of one level in random-fill shift
# ==============================================================================

set out $::env(CHECK_OUT)
set ::env(SIGNOFF_MODE) shift
file mkdir $out

# ------------------------------------------------------------------------------
# Layout and views
# ------------------------------------------------------------------------------

read_db $::env(CHECK_DB)
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_sdc $::env(CHECK_SDC)

# The platform gives M8 and M9 no resistance, which stops the grid analysis.
# They take M7's 0.4 ohm a square at their 40 nm width, as sign-off does.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

if {[info exists ::env(CHECK_SPEF)] && [file exists $::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics estimated
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Shift load
# ------------------------------------------------------------------------------

# Random fill: every register and the logic behind it toggles on half of the
# shift cycles, counted on the level's shift clock
set_power_activity -global -activity 0.5 -duty 0.5 -clock $::env(CHECK_SHIFT_CLOCK)
set_power_activity -input -activity 0.5 -duty 0.5 -clock $::env(CHECK_SHIFT_CLOCK)

# Each SRAM draws its shift power, each hardened block what its own run found
set result [open $out/result.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[string match fakeram* [$master getName]]} {
    set_pdnsim_inst_power -inst $name -power $::env(CHECK_MACRO_W)
    puts $result "macro       $name $::env(CHECK_MACRO_W)"
  } elseif {[info exists ::env(CHECK_BLOCK_W)]} {
    set_pdnsim_inst_power -inst $name -power $::env(CHECK_BLOCK_W)
    puts $result "block       $name $::env(CHECK_BLOCK_W)"
  } else {
    error "shift_ir.tcl: no power given for block $name"
  }
}

report_power > $out/power.rpt
puts $result "parasitics  $parasitics"

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

foreach net {VDD VSS} volts [list $::env(CHECK_VOLTS) 0] {
  set_pdnsim_net_voltage -net $net -voltage $volts
  if {[info exists ::env(CHECK_VSRC_$net)]} {
    analyze_power_grid -net $net -vsrc $::env(CHECK_VSRC_$net) -voltage_file $out/$net.voltage.csv \
      -error_file $out/$net.faults.rpt
  } else {
    analyze_power_grid -net $net -source_type FULL -voltage_file $out/$net.voltage.csv \
      -error_file $out/$net.faults.rpt
  }
  puts $result "analyzed    $net"
}
close $result
