# ==============================================================================
# legal_placement.tcl : rows, sites and overlaps of one level
# ==============================================================================

set level $::env(CHECK_LEVEL)

# Layout
if {[info exists ::env(CHECK_DB)]} {
  read_db $::env(CHECK_DB)
} else {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
}

# Something to judge
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" && [$inst isPlaced]} {
    incr placed
  }
}
if {$placed == 0} {
  puts "FAIL  $level: no placed cell was read"
  exit 1
}

# The placer's own legality rules: rows, sites, overlaps and padding
if {[catch {check_placement -verbose}]} {
  puts "FAIL  $level: illegal placement among $placed cells, listed above"
  exit 1
}
puts "pass  $level: $placed placed cells on rows and sites, with no overlap"
