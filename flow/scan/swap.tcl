# ==============================================================================
# swap.tcl : plain flops replaced by mux-D scan flops
# ==============================================================================

# SDFH gives QN = !D with SE low, as DFFHQN does, so each DFFHQN takes the SDFH
# of its drive and keeps its nets. A DFFHQx4 (Q only) takes SDFHx4 with an
# inverter behind it. Flops with an asynchronous reset have no scan twin and
# stay, which leaves the reset synchronizers off the chains.
set block [ord::get_db_block]
set db    [ord::get_db]

set exclude {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set exclude $::env(SCAN_EXCLUDE)
}
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(\w+)$} $master -> edge negative drive flavor]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $exclude {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }

  set scan [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor] ${name}_scan]
  [$scan findITerm CLK] connect [[$inst findITerm CLK] getNet]
  [$scan findITerm D] connect [[$inst findITerm D] getNet]
  [$scan findITerm SE] connect $scan_enable
  if {$negative eq "N"} {
    [$scan findITerm QN] connect [[$inst findITerm QN] getNet]
  } else {
    set output [odb::dbNet_create $block ${name}_qn]
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$flavor] ${name}_q]
    [$scan findITerm QN] connect $output
    [$inverter findITerm A] connect $output
    [$inverter findITerm Y] connect [[$inst findITerm Q] getNet]
    incr inverted
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

puts "Scan: $swapped flops swapped for scan flops, $inverted of them with an output inverter"
