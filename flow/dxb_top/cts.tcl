# ============================================================================
# cts.tcl : dxb_top clock trunk, tree and repair
# ============================================================================

source $::env(BLOCK_DIR)/session.tcl
source flow/lib/tree_report.tcl
source flow/lib/tree_repair.tcl
source $block_dir/port_balance.tcl
source $block_dir/clock_report.tcl
source $block_dir/func_repair.tcl

step read
read_db $out_dir/3_scan.odb
read_sdc_checked $sdc_func
timing_setup
unset_case_analysis [get_ports $scan_enable]

set block [ord::get_db_block]
set tile  [[ord::get_db] findMaster $tile_master]
set tile_width   [microns [$tile getWidth]]
set strip_bottom [expr {$tile_y + [microns [$tile getHeight]]}]
set strip_top    [microns [[$block getCoreArea] yMax]]
set trunk_y      [expr {($strip_bottom + $strip_top) / 2}]
set trunk_master [[ord::get_db] findMaster $trunk_buffer]

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
step trunk

proc column_x {column} {
  global tile_x0 tile_pitch tile_width
  expr {$tile_x0 + $column * $tile_pitch + $tile_width / 2}
}

proc trunk_buffer {name x input {y ""}} {
  global block trunk_master trunk_y
  if {$y eq ""} {
    set y $trunk_y
  }
  set buffer [odb::dbInst_create $block $trunk_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  return $output
}

# Name of the trunk buffer that drives a net
proc trunk_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  stage_fail "no trunk buffer drives [$net getName]"
}

# Wire from a buffer at x_from to the point x_to on the trunk's line, cut
# into equal segments no longer than trunk_segment by repeaters. Returns
# the net that reaches x_to. Branches of one level have the same length, so
# they get the same number of repeaters.
proc trunk_run {name x_from x_to input} {
  global trunk_segment
  set count [expr {max(1, int(ceil(abs($x_to - $x_from) / $trunk_segment - 1e-6)))}]
  set net $input
  for {set k 1} {$k < $count} {incr k} {
    set x [expr {$x_from + ($x_to - $x_from) * $k / double($count)}]
    set net [trunk_buffer ${name}_r$k $x $net]
  }
  return $net
}

# A buffer midway between the first and last column it serves drives one
# branch for each half of them, down to one column net over every column.
# Every branch of one level has the same length and the same repeaters, so
# the columns are balanced. On each column net stand the tile's own clock
# buffer and the tap, which is trunk_tap_depth buffers deep, so that the
# tile's own tree stands in for the tap's buffers, the tap's tree and its
# clock gates, and its registers are clocked with the top's.
proc split_trunk {input x_input first last} {
  global taps column_nets trunk_tap_depth
  set x [expr {([column_x $first] + [column_x $last]) / 2}]
  if {$first == $last} {
    set net [trunk_run clock_column_$first $x_input $x $input]
    dict set column_nets $first $net
    for {set k 1} {$k < $trunk_tap_depth} {incr k} {
      set net [trunk_buffer clock_tap_${first}_delay[expr {$k > 1 ? $k : ""}] $x $net]
    }
    dict set taps $first [trunk_buffer clock_tap_$first $x $net]
    return
  }
  set net [trunk_run clock_trunk_${first}_$last $x_input $x $input]
  set output [trunk_buffer clock_trunk_${first}_$last $x $net]
  set middle [expr {($first + $last) / 2}]
  split_trunk $output $x $first $middle
  split_trunk $output $x [expr {$middle + 1}] $last
}

# Every sink of the clock port moves to the tap over its column
set clock_net [[$block findBTerm $clock_port] getNet]
set sinks [$clock_net getITerms]

set net $clock_net
foreach x $trunk_repeaters {
  set net [trunk_buffer clock_trunk_repeater_[expr {int($x)}] $x $net]
}
set taps {}
set column_nets {}
split_trunk $net [lindex $trunk_repeaters end] 0 7

# Each tile's clk pin gets a buffer of its own on its column net, beside
# the tap's first buffer and just above the tile, so that the column net
# (a clock net between buffers, routed on the clock's layers) carries the
# way down to the tile and the buffer's own net to the pin is short
foreach iterm $sinks {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set column [expr {int(floor(([microns $x] - $tile_x0 + ($tile_pitch - $tile_width) / 2) / $tile_pitch))}]
  set column [expr {max(0, min(7, $column))}]
  $iterm disconnect
  if {[[$inst getMaster] isBlock]} {
    $iterm connect [trunk_buffer clock_tile_$column [column_x $column] [dict get $column_nets $column] \
      [expr {$strip_bottom + $tile_halo_y}]]
  } else {
    $iterm connect [dict get $taps $column]
  }
}
puts "clock trunk: [llength $sinks] sinks on [dict size $taps] taps"

# ----------------------------------------------------------------------------
# Tree below the taps
# ----------------------------------------------------------------------------

# The tree builder is given the taps and every gated clock net as roots, so
# that it leaves the trunk and the tile branches as built. Given the clock
# alone, it built an H-tree on every trunk net as well and balanced the
# whole clock to its slowest gated branch, about 1.1 ns at SS.
step clock_tree
set clock_nets [dict values $taps]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_nets [[$inst findITerm GCLK] getNet]
  } elseif {[inst_path $inst] eq $apb_clock_mux} {
    lappend clock_nets [[$inst findITerm Y] getNet]
  }
}
set_wire_rc -clock -layer $clock_wire_layer

# The names go as one plain string, since the builder splits it at spaces
# and the brace quoting of a Tcl list would become part of the escaped names
clock_tree_synthesis \
  -clk_nets [join [lmap net $clock_nets {$net getName}] " "] \
  -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 20 \
  -repair_clock_nets

# Sinks that the tree left far from their leaf buffer (run 23: 74.3 ps
# clock pin slew at TT on a register-file flop against 60 ps)
puts [format "tree repair: worst sink %.1f um from its leaf buffer" [worst_clock_sink_distance]]
repair_far_clock_sinks $clock_sink_max_distance
puts [format "tree repair: worst sink %.1f um from its leaf buffer after repair" \
  [worst_clock_sink_distance]]

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_clock_tree 4_cts_tree
report_tile_clock 4_cts_tree

# Registers on port paths within 5% of the period of their mean arrival
step port_balance
balance_port_registers clk $port_balance_lead $port_balance_tolerance $port_balance_step 8 4 \
  $port_balance_buffer
detailed_placement
estimate_parasitics -placement
report_clock_tree 4_cts_balanced

# ----------------------------------------------------------------------------
# Port budgets after the tree
# ----------------------------------------------------------------------------
read_func_sdc_after_tree
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup and hold repair, with scan_en at 0 (func_repair.tcl)
# ----------------------------------------------------------------------------
step repair_timing
repair_func_timing $setup_margin $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------
step report
estimate_parasitics -placement
report_stage 4_cts
report_clock_tree 4_cts
report_tile_clock 4_cts
# Hold in shift mode is repaired next, in a session of its own
write_db $out_dir/4_cts_func.odb
step done
