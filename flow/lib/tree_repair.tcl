# ============================================================================
# tree_repair.tcl : clock sinks left far from their leaf buffer
# ============================================================================

# The tree builder can leave a few sinks of a gated clock tens of microns
# from the leaf buffer that drives them (run 19: two reorder flops 50 um
# away, 102 ps clock pin slew at TT against 60 ps). Each such sink is moved
# to the nearest leaf of the same parent net when one lies within reach;
# the sinks that are still far get a new leaf buffer of their own on the
# parent net, at their centre, with the master of the leaf they leave.

# Manhattan distance in microns between an instance's origin and a point
proc tree_distance {inst x y} {
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  return [microns [expr {abs($cx - $x) + abs($cy - $y)}]]
}

proc tree_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The output and input terms of a one-input clock buffer, or {} otherwise
proc tree_buffer_terms {inst} {
  set in {}
  set out {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      lappend out $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend in $iterm
    }
  }
  if {[llength $in] != 1 || [llength $out] != 1} {
    return {}
  }
  return [list [lindex $in 0] [lindex $out 0]]
}

# Registers and clock gates are sinks that may move between leaves. A
# hardened block is not: its clock pin has a buffer of its own by design
# (the top's tile branches), and the block's centre is no place for a leaf.
# Counted as one in the top's first trial, each tile got a new leaf buffer
# and its clock pin 150 ps of lateness and 165 ps of slew.
proc tree_sink {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] && ![$master isBlock]}
}

# Leaf nets: clock nets driven by a clock buffer that drive no other clock
# buffer (the tree's dummy loads, whose outputs are open, may hang on them).
# Returns a dict net -> {driver parent_net}.
proc tree_leaves {} {
  set leaves [dict create]
  set buffers [clock_buffers]
  set is_buffer [dict create]
  foreach inst $buffers {
    dict set is_buffer $inst 1
  }
  foreach inst $buffers {
    set terms [tree_buffer_terms $inst]
    if {$terms eq {}} continue
    lassign $terms in out
    set net [$out getNet]
    set parent [$in getNet]
    if {$net eq "NULL" || $parent eq "NULL"} continue
    set sinks 0
    set leaf 1
    foreach iterm [$net getITerms] {
      if {$iterm eq $out} continue
      if {[dict exists $is_buffer [$iterm getInst]]} {
        set leaf 0
        break
      }
      if {[tree_sink [$iterm getInst]]} {
        incr sinks
      }
    }
    if {$leaf && $sinks > 0} {
      dict set leaves $net [list $inst $parent]
    }
  }
  return $leaves
}

# Moves or re-buffers every sink farther than max_um from its leaf buffer.
# Returns {moved buffered new_buffers}.
proc repair_far_clock_sinks {max_um} {
  set block [ord::get_db_block]
  set leaves [tree_leaves]

  # Leaves by parent net
  set siblings [dict create]
  dict for {net info} $leaves {
    dict lappend siblings [lindex $info 1] $net
  }

  set moved 0
  set buffered 0
  set created 0
  dict for {net info} $leaves {
    lassign $info driver parent
    lassign [tree_center $driver] dx dy
    set far {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $driver || ![tree_sink $inst]} continue
      if {[tree_distance $inst $dx $dy] > $max_um} {
        lappend far $iterm
      }
    }
    if {![llength $far]} continue

    set left {}
    foreach iterm $far {
      set inst [$iterm getInst]
      lassign [tree_center $inst] sx sy
      set best {}
      set best_distance $max_um
      foreach other [dict get $siblings $parent] {
        if {$other eq $net} continue
        set other_driver [lindex [dict get $leaves $other] 0]
        set distance [tree_distance $other_driver $sx $sy]
        if {$distance <= $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      if {$best ne {}} {
        $iterm disconnect
        $iterm connect $best
        incr moved
        puts [format "tree repair: %s to leaf %s, %.1f um" [$inst getName] [$best getName] $best_distance]
      } else {
        lappend left $iterm
      }
    }
    if {![llength $left]} continue

    # One new leaf for the sinks that no sibling reaches
    set xs 0
    set ys 0
    foreach iterm $left {
      lassign [tree_center [$iterm getInst]] sx sy
      incr xs $sx
      incr ys $sy
    }
    set cx [expr {$xs / [llength $left]}]
    set cy [expr {$ys / [llength $left]}]
    set name "clkbuf_far_$created"
    while {[$block findInst $name] ne "NULL"} {
      set name "clkbuf_far_[incr created]"
    }
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set leaf_net [odb::dbNet_create $block "clknet_far_$created"]
    $leaf_net setSigType CLOCK
    lassign [tree_buffer_terms $buffer] in out
    $in connect $parent
    $out connect $leaf_net
    foreach iterm $left {
      $iterm disconnect
      $iterm connect $leaf_net
      incr buffered
    }
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    incr created
    puts [format "tree repair: new leaf %s for %d sinks of %s" $name [llength $left] [$net getName]]
  }
  puts "tree repair: $moved sinks moved to another leaf, $buffered sinks on $created new leaves"
  return [list $moved $buffered $created]
}

# Worst distance from a leaf buffer to its sinks, in microns
proc worst_clock_sink_distance {} {
  set worst 0
  dict for {net info} [tree_leaves] {
    set driver [lindex $info 0]
    lassign [tree_center $driver] dx dy
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $driver || ![tree_sink $inst]} continue
      set worst [expr {max($worst, [tree_distance $inst $dx $dy])}]
    }
  }
  return $worst
}
