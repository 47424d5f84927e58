# ==============================================================================
# ir_estimate.tcl : static drop of a trial top grid, for grid design
# ==============================================================================
#
# Not a sign-off figure. Run in OpenROAD on a routed top database, with the
# environment naming the database (IR_ODB), a grid script (IR_PDN, empty to
# keep the grid), a folder (IR_DIR) with VDD.vsrc and VSS.vsrc (bump feed
# points) and instance_power.tcl (a dict ::ir_watts of instance powers in W),
# and the power of each slice in mW (IR_SLICE_MW).

read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ------------------------------------------------------------------------------
# Trial grid
# ------------------------------------------------------------------------------

if {$::env(IR_PDN) ne ""} {
  pdngen -ripup
  source $::env(IR_PDN)
  pdngen
}

# ------------------------------------------------------------------------------
# Sheet and cut resistances of the kit, in ohms
# ------------------------------------------------------------------------------

foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
                      M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}

# ------------------------------------------------------------------------------
# Instance power
# ------------------------------------------------------------------------------

source $::env(IR_DIR)/instance_power.tcl
set scene [sta::cmd_scene]
set given 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match u_slice? $name]} {
    psm::set_inst_power $inst $scene [expr {$::env(IR_SLICE_MW) * 1e-3}]
  } elseif {[dict exists $::ir_watts $name]} {
    psm::set_inst_power $inst $scene [dict get $::ir_watts $name]
    incr given
  }
}
puts "IR estimate: $given instances with a workload power, slices at $::env(IR_SLICE_MW) mW"

# ------------------------------------------------------------------------------
# Drop
# ------------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(IR_DIR)/$net.vsrc -voltage_file $::env(IR_DIR)/$net.voltage.csv
}
