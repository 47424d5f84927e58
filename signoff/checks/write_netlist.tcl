# ==============================================================================
# write_netlist.tcl : netlist and DEF of a database
# ==============================================================================

read_db $::env(CHECK_DB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
if {[info exists ::env(CHECK_DEF)]} {
  write_def $::env(CHECK_DEF)
}
