# ==============================================================================
# stitch.tcl : scan chains stitched by location after global placement
# ==============================================================================

set block [ord::get_db_block]
set limit $::env(SCAN_CHAIN_LIMIT)

# ------------------------------------------------------------------------------
# Clock root of each scan flop
# ------------------------------------------------------------------------------

# Walks back from a clock pin through buffers, inverters and clock gates to a
# port or to the first other cell, which is the clock mux.
proc clock_root {net} {
  global root_of_net
  set start [$net getName]
  if {[info exists root_of_net($start)]} {
    return $root_of_net($start)
  }
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      set root "port [[lindex [$net getBTerms] 0] getName]"
      break
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      set root "undriven [$net getName]"
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set root "cell [$driver getName]"
      break
    }
  }
  set root_of_net($start) $root
  return $root
}

array unset root_of_net
set groups [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend groups [clock_root [[$inst findITerm CLK] getNet]] $inst
  }
}

# ------------------------------------------------------------------------------
# This level's own chains
# ------------------------------------------------------------------------------

# A scan_in bit that drives nothing yet starts one of this level's chains; the
# top passes the others through to its slices.
set chains {}
for {set bit 0} {[set port [$block findBTerm "scan_in\[$bit\]"]] ne "NULL"} {incr bit} {
  if {[llength [[$port getNet] getITerms]] == 0} {
    lappend chains $bit
  }
}

set total 0
dict for {root flops} $groups {
  incr total [llength $flops]
}
puts "Scan: $total scan flops on [dict size $groups] clock roots, [llength $chains] chains"

# Each clock root gets its own chains, at least enough for the length limit,
# and the rest in proportion to its flops. With too few ports declared, the
# chains are stitched longer and the floorplan check reports them.
set needed 0
dict for {root flops} $groups {
  incr needed [expr {int(ceil([llength $flops] / double($limit)))}]
}
if {$needed > [llength $chains]} {
  utl::warn FLW 900 "Scan: $needed chains of at most $limit flops needed, [llength $chains] ports declared"
}
set shares [dict create]
set given 0
dict for {root flops} $groups {
  set share [expr {max(1, int([llength $flops] * [llength $chains] / double($total)))}]
  if {$needed <= [llength $chains]} {
    set share [expr {max($share, int(ceil([llength $flops] / double($limit))))}]
  }
  dict set shares $root $share
  incr given $share
}
while {$given < [llength $chains]} {
  set roomiest {}
  dict for {root flops} $groups {
    if {$roomiest eq {} || [llength $flops] / double([dict get $shares $root]) >
        [llength [dict get $groups $roomiest]] / double([dict get $shares $roomiest])} {
      set roomiest $root
    }
  }
  dict incr shares $roomiest
  incr given
}
if {$given > [llength $chains]} {
  error "Scan: $given clock roots need a chain each, [llength $chains] ports declared"
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

# A serpentine over horizontal stripes, cut into equal runs, keeps each chain
# within one patch of the level. Points are {x y item}.
proc serpentine_points {points chain_count} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width  [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set stripes [expr {max(1, round(sqrt($chain_count * $height / double($width))))}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set keyed {}
  foreach point $points {
    lassign $point x y item
    set stripe [expr {min($stripes - 1, int(($y - $bottom) * $stripes / double($height)))}]
    set along [expr {$stripe % 2 ? -$x : $x}]
    lappend keyed [list $stripe $along $item]
  }
  set ordered {}
  foreach item [lsort -real -index 1 $keyed] {
    lappend ordered $item
  }
  # lsort is a merge sort, so the order along each stripe holds
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap item $ordered {lindex $item 2}]
}

proc flop_points {flops} {
  set points {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend points [list [$box xMin] [$box yMin] $inst]
  }
  return $points
}

proc serpentine {flops chain_count} {
  return [serpentine_points [flop_points $flops] $chain_count]
}

# The clock gate or mux that drives a flop's clock pin, through buffers
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![regexp {^(BUF|INV|HB|CKINV)} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return [$net getName]
}

# Every flop behind one clock gate stays together, and the gates follow a
# serpentine over their centres. A hop between two gated branches sees the
# skew of the tree's coarse balance between them, which in shift mode costs
# several hold buffers, while a hop inside one branch costs none.
proc by_clock_branch {flops chain_count} {
  set branches [dict create]
  foreach inst $flops {
    dict lappend branches [clock_branch $inst] $inst
  }
  set centres {}
  dict for {branch members} $branches {
    set x 0.0
    set y 0.0
    foreach point [flop_points $members] {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $members]
    lappend centres [list [expr {$x / $count}] [expr {$y / $count}] $branch]
  }
  # Inside a branch, stripes of about three flops' height each way keep the
  # hops short, however far the branch spreads
  set ordered {}
  foreach branch [serpentine_points $centres $chain_count] {
    set members [dict get $branches $branch]
    lappend ordered {*}[serpentine $members [expr {max(1, [llength $members] / 3)}]]
  }
  return $ordered
}

set scan_order location
if {[info exists ::env(SCAN_ORDER)]} {
  set scan_order $::env(SCAN_ORDER)
}
if {$scan_order ni {location clock_branch}} {
  error "Scan: unknown SCAN_ORDER '$scan_order'"
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# Removes what drove a scan_out port until now (the RTL's tie-off)
proc drop_dead_driver {net} {
  set block [ord::get_db_block]
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    drop_dead_driver $input
  }
}

proc output_net {inst} {
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
  }
  return [$output getNet]
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-6s %-40s %s" chain flops "clock root" "first flop"]
set next 0
dict for {root flops} $groups {
  set count [dict get $shares $root]
  if {$scan_order eq "clock_branch"} {
    set ordered [by_clock_branch $flops $count]
  } else {
    set ordered [serpentine $flops $count]
  }
  for {set run 0} {$run < $count} {incr run} {
    set first [expr {$run * [llength $ordered] / $count}]
    set last  [expr {($run + 1) * [llength $ordered] / $count - 1}]
    set bit [lindex $chains $next]
    incr next

    # A chain must not end on a synchronizer's first stage, which would send
    # an unsynchronized value straight to scan_out; such a flop goes first.
    set run_flops [lrange $ordered $first $last]
    if {[string match *first_stage* [[lindex $run_flops end] getName]]} {
      set run_flops [linsert [lrange $run_flops 0 end-1] 0 [lindex $run_flops end]]
    }

    set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
    foreach inst $run_flops {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }
    set port [$block findBTerm "scan_out\[$bit\]"]
    set old [$port getNet]
    $port disconnect
    drop_dead_driver $old
    $port connect $previous

    puts $report [format "%-6d %-6d %-40s %s" $bit [expr {$last - $first + 1}] $root \
      [[lindex $run_flops 0] getName]]
  }
}
close $report
puts "Scan: $next chains stitched, report in $::env(REPORTS_DIR)/scan_chains.rpt"

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/scan/enable_tree.tcl
