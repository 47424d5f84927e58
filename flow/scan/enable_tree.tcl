# ==============================================================================
# enable_tree.tcl : scan enable buffered as a tree over the placed flops
# ==============================================================================

set block  [ord::get_db_block]
set db     [ord::get_db]
set fanout $::env(SCAN_ENABLE_FANOUT)
set leaf_span [expr {round($::env(SCAN_ENABLE_SPAN) * [$block getDbUnitsPerMicron])}]

# ------------------------------------------------------------------------------
# Scan enable pins
# ------------------------------------------------------------------------------

proc se_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# ------------------------------------------------------------------------------
# Earlier tree
# ------------------------------------------------------------------------------

# Built again after the last global placement, whose moves stretch the leaf
# clusters of the first one: every SE pin returns to the net that feeds the
# old tree, and the old buffers and nets go.
set old_buffers {}
set old_nets {}
foreach inst [$block getInsts] {
  if {[string match scan_enable_tree_* [$inst getName]]} {
    lappend old_buffers $inst
    lappend old_nets [[$inst findITerm Y] getNet]
  }
}
if {[llength $old_buffers] > 0} {
  set old_names [lmap net $old_nets {$net getName}]
  set feed {}
  foreach inst $old_buffers {
    set input [[$inst findITerm A] getNet]
    if {[$input getName] ni $old_names} {
      set feed $input
    }
  }
  foreach object [concat $old_buffers $old_nets] {
    $object setDoNotTouch 0
  }
  foreach net $old_nets {
    foreach pin [se_pins $net] {
      $pin disconnect
      $pin connect $feed
    }
  }
  foreach inst $old_buffers {
    odb::dbInst_destroy $inst
  }
  foreach net $old_nets {
    odb::dbNet_destroy $net
  }
  puts "Scan: earlier scan enable tree of [llength $old_buffers] buffers removed"
}

# ------------------------------------------------------------------------------
# Root
# ------------------------------------------------------------------------------

# The port may already have an input buffer, so the net that reaches the most
# SE pins, one buffer behind the port at most, is the root. A tree built again
# hangs where the earlier one did.
set root [[$block findBTerm scan_en] getNet]
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set output [[[$iterm getInst] findITerm Y] getNet]
    if {[llength [se_pins $output]] > [llength [se_pins $root]]} {
      set root $output
    }
  }
}
if {[llength $old_buffers] > 0} {
  set root $feed
}

# ------------------------------------------------------------------------------
# Clusters by recursive bisection
# ------------------------------------------------------------------------------

proc pin_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A cluster is split while it has more pins than the fanout, or spans more
# than the given distance in either direction. Pins gathered at two edges
# would otherwise share a leaf net that crosses the level.
proc bisect {pins fanout span} {
  set xs [lmap pin $pins {lindex [pin_xy $pin] 0}]
  set ys [lmap pin $pins {lindex [pin_xy $pin] 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= 1 || ([llength $pins] <= $fanout && max($width, $height) <= $span)} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap pin $pins {list [lindex [pin_xy $pin] $axis] $pin}]
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $fanout $span] \
                 [bisect [lrange $sorted $half end] $fanout $span]]
}

# ------------------------------------------------------------------------------
# Tree, from the leaves up
# ------------------------------------------------------------------------------

# Leaves drive the SE pins of one cluster each; each level above drives the
# buffers below it, until the root net has no more than one fanout's loads.
# The tree is kept out of the later repair steps, which would otherwise
# gather its clusters again. Where SCAN_ENABLE_KEEP_LEVELS is set, only that
# many levels from the leaves are kept, and the levels above, whose nets
# span up to the whole level, are left to the slew and wire length repair.
# Where SCAN_ENABLE_UPPER_SPAN is set, the levels above the leaves are split
# by distance too, so that no kept net crosses the level. The root net then
# reaches every top buffer of the tree and is left to the slew repair.
set upper_span 1e15
if {[info exists ::env(SCAN_ENABLE_UPPER_SPAN)]} {
  set upper_span [expr {round($::env(SCAN_ENABLE_UPPER_SPAN) * [$block getDbUnitsPerMicron])}]
}
set loads [se_pins $root]
set tree {}
set level 0
set buffers 0
while {[llength $loads] > $fanout} {
  set master [$db findMaster [expr {$level == 0 ? "BUFx4f_ASAP7_75t_R" : "BUFx12f_ASAP7_75t_R"}]]
  set inputs {}
  set index 0
  set span [expr {$level == 0 ? $leaf_span : $upper_span}]
  foreach cluster [bisect $loads $fanout $span] {
    set name scan_enable_tree_${level}_$index
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach pin $cluster {
      $pin disconnect
      $pin connect $net
      lassign [pin_xy $pin] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    $buffer setLocation [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]
    $buffer setPlacementStatus PLACED
    lappend tree $buffer $net
    lappend inputs [$buffer findITerm A]
    incr index
    incr buffers
  }
  set loads $inputs
  incr level
}

set keep_levels [expr {[info exists ::env(SCAN_ENABLE_KEEP_LEVELS)] ? $::env(SCAN_ENABLE_KEEP_LEVELS) : $level}]
foreach {buffer net} $tree {
  regexp {^scan_enable_tree_([0-9]+)_} [$buffer getName] -> buffer_level
  if {$buffer_level < $keep_levels} {
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
  }
}
puts "Scan: scan enable tree of $buffers buffers in $level levels under [$root getName], [expr {min($keep_levels, $level)}] kept"
