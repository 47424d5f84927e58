# ==============================================================================
# ir_estimate.tcl : static drop of a trial top grid, for grid design
# ==============================================================================
#
# Not a sign-off figure. Run in OpenROAD on a routed top database, with the
# environment naming the database (IR_ODB), a grid script (IR_PDN, empty to
# keep the grid), the top's bump points (IR_BUMPS, signoff/sve_top.bumps.toml),
# the instance powers of a sign-off run of the top (IR_POWER, its
# power/instances.tsv), the power of each slice in mW (IR_SLICE_MW) and a
# folder for the results (IR_DIR).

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

# The report names instances without the netlist's escapes, as the lookup
# below does
set watts [dict create]
set file [open $::env(IR_POWER)]
gets $file
while {[gets $file line] >= 0} {
  set fields [split $line "\t"]
  dict set watts [lindex $fields 0] [lindex $fields end]
}
close $file

# The SRAMs' full-rate power comes on top of their Liberty figure, as in
# sign-off
set macro_mw {fakeram7_64x256 5.5 fakeram_256x64 2.0}

set scene [sta::cmd_scene]
set given 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[string match u_slice? $name]} {
    psm::set_inst_power $inst $scene [expr {$::env(IR_SLICE_MW) * 1e-3}]
  } elseif {[dict exists $watts $name]} {
    set power [dict get $watts $name]
    if {[dict exists $macro_mw $master]} {
      set power [expr {$power + [dict get $macro_mw $master] * 1e-3}]
    }
    psm::set_inst_power $inst $scene $power
    incr given
  }
}
puts "IR estimate: $given instances with a workload power, slices at $::env(IR_SLICE_MW) mW"

# ------------------------------------------------------------------------------
# Drop
# ------------------------------------------------------------------------------

# One feed point a bump strap, 1 um square, at the rail's voltage
set file [open $::env(IR_BUMPS)]
set bumps [read $file]
close $file
foreach {net volts} {VDD 0.63 VSS 0.0} {
  if {![regexp "sources\\.$net = \\\[(.*?)\n\\\]" $bumps -> points]} {
    error "no sources of $net in $::env(IR_BUMPS)"
  }
  set vsrc [open $::env(IR_DIR)/$net.vsrc w]
  foreach {-> x y} [regexp -all -inline {\["M9",\s*(\S+),\s*(\S+)\]} $points] {
    puts $vsrc "$x, $y, 1, $volts"
  }
  close $vsrc
  set_pdnsim_net_voltage -net $net -voltage $volts
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(IR_DIR)/$net.vsrc -voltage_file $::env(IR_DIR)/$net.voltage.csv
}
