# ============================================================================
# scan_enable.tcl : scan enable buffer tree built by location
# ============================================================================

# scan_en reaches every scan flop and clock gate, about 16,000 pins. The
# resizer stalled on a net of that size, so the tree is built here from the
# placed loads: one buffer per bin at the centroid of its loads, level by
# level, until the port drives few enough buffers.

# Loads of a net in bins of the given size, as {bin {iterm ...}}
proc bin_loads {net size} {
  set bins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    dict lappend bins "[expr {$x / [dbu $size]}],[expr {$y / [dbu $size]}]" $iterm
  }
  return $bins
}

# One buffer per bin drives that bin's loads of the net
proc split_net {net size master level} {
  set block [ord::get_db_block]
  set count 0
  dict for {bin iterms} [bin_loads $net $size] {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set name "scan_enable_${level}_[incr count]"
    set buffer [odb::dbInst_create $block $master $name]
    set leaf [odb::dbNet_create $block "${name}_net"]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $leaf
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
  }
  return $count
}

set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set scan_enable_net [[$block findBTerm $scan_enable] getNet]
foreach {level size} {leaf 10 branch 90} {
  puts "scan enable tree: [split_net $scan_enable_net $size $master $level] $level buffers"
}
global_connect
