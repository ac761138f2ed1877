# ============================================================================
# scan.tcl : dxb_top scan chains through the tiles
# ============================================================================

source $::env(BLOCK_DIR)/session.tcl
source flow/lib/scan.tcl

step read
read_db $out_dir/3_place.odb
read_sdc_checked $sdc_func
timing_setup

set block [ord::get_db_block]
set clock_net [[$block findBTerm $clock_port] getNet]
set lockup_master [[ord::get_db] findMaster $lockup_cell]
set strip_bottom [expr {$tile_y + [microns [[[ord::get_db] findMaster $tile_master] getHeight]]}]

# ----------------------------------------------------------------------------
# Tile chain lengths
# ----------------------------------------------------------------------------
set tile_report $tile_reports/scan_chains.txt
if {![file exists $tile_report]} {
  stage_fail "tile chain report $tile_report is missing"
}
set tile_length {}
set file [open $tile_report]
foreach line [split [read $file] \n] {
  if {[regexp {^(\d+)\s+(\d+)\s} $line -> chain length]} {
    dict set tile_length $chain $length
  }
}
close $file
if {[dict size $tile_length] != $tile_chains} {
  stage_fail "$tile_report lists [dict size $tile_length] chains, not $tile_chains"
}

# ----------------------------------------------------------------------------
# Bands of the top's flops
# ----------------------------------------------------------------------------

# Every chain takes two bands of equal flop count, counted from the south.
# It runs east along the first, back west along the second, and enters its
# tile where the second band passes over the tile's scan pins, so that both
# ends of the chain are at the west edge beside the scan ports.
step bands
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst]
}
set flops [lsort -integer -index 1 [lsort -integer -index 0 $flops]]
set count [llength $flops]
set band_count [expr {2 * $scan_chains}]
if {$count < $band_count} {
  stage_fail "only $count scan flops for $band_count bands"
}
set bands {}
for {set band 0} {$band < $band_count} {incr band} {
  set members [lrange $flops [expr {$band * $count / $band_count}] [expr {($band + 1) * $count / $band_count - 1}]]
  set order [expr {$band % 2 ? "-decreasing" : "-increasing"}]
  lappend bands [lsort -integer $order -index 0 $members]
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# The repeaters that placement left between a tile's scan pin and its port
# are taken out, apart from the port's own buffer, since the chain now
# reaches the port from the west end of the strip. Returns the net at the
# port's side: the port's net or the net on the far side of its buffer.
proc port_side_net {net port} {
  set block [ord::get_db_block]
  set path {}
  while {![llength [lsearch -all -inline -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port]]} {
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || $inst in $path} continue
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      lappend path $inst
      set next [[$inst findITerm [expr {[$iterm isInputSignal] ? "Y" : "A"}]] getNet]
      break
    }
    if {$next eq "NULL" || [llength $path] > 100} {
      stage_fail "no buffered path from [$net getName] to port $port"
    }
    set net $next
  }
  if {![llength $path]} {
    return $net
  }

  set port_buffer [lindex $path end]
  set nets {}
  foreach inst [lrange $path 0 end-1] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  set side [expr {[[$port_buffer findITerm A] getNet] eq $net ? "Y" : "A"}]
  set kept [[$port_buffer findITerm $side] getNet]
  foreach candidate [lsort -unique $nets] {
    if {$candidate ne $kept && ![llength [$candidate getITerms]] && ![llength [$candidate getBTerms]]} {
      odb::dbNet_destroy $candidate
    }
  }
  return $kept
}

proc may_end_chain {inst} {
  foreach pattern $::scan_not_last {
    if {[string match $pattern [inst_path $inst]]} {
      return 0
    }
  }
  return 1
}

# A chain starts on a register of the core clock. Its scan input is timed
# against that clock, and in run 27 chains 4 and 6 started on APB registers:
# the crossing from scan_in to the APB clock counts the input budget from
# the core registers' clock arrival, and missed setup by 432 ps at global
# route (record "Run record: top on the final tile views, run 27", section 5)
set core_registers [dict create]
foreach cell [all_registers -clock [get_clocks $clock_port] -cells] {
  dict set core_registers [[sta::sta_to_db_inst $cell] getName] 1
}
proc may_start_chain {inst} {
  dict exists $::core_registers [$inst getName]
}

# A lockup latch beside a tile pin, on the root clock, opening while the
# clock is low so that the launching edge's data waits half a cycle
proc lockup_latch {name pin data} {
  global block lockup_master clock_net strip_bottom
  set latch [odb::dbInst_create $block $lockup_master $name]
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect $clock_net
  set output [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $output
  set box [$pin getBBox]
  $latch setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[dbu $strip_bottom] + [dbu 1.0]}]
  $latch setPlacementStatus PLACED
  return $output
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
step stitch
set report [open $out_dir/reports/scan_chains.txt w]
puts $report [format "%-5s %6s %6s %6s %6s %-7s %-44s %s" chain length top tile lockup parity last order]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set tile [$block findInst u_tile[expr {$chain / $tile_chains}]]
  set tile_chain [expr {$chain % $tile_chains}]
  set in_pin  [$tile findITerm "${scan_in}\[$tile_chain\]"]
  set out_pin [$tile findITerm "${scan_out}\[$tile_chain\]"]
  set port_in  "${scan_in}\[$chain\]"
  set port_out "${scan_out}\[$chain\]"

  # The RTL ties scan_in[c] and scan_out[c] straight to the tile
  if {[$in_pin getNet] eq "NULL" || [$out_pin getNet] eq "NULL"} {
    stage_fail "[$tile getName] scan pins of chain $tile_chain are open"
  }
  set in_net  [$in_pin getNet]
  set out_net [$out_pin getNet]
  $in_pin disconnect
  $out_pin disconnect
  set head [port_side_net $in_net $port_in]
  set tail [port_side_net $out_net $port_out]
  set tile_out [odb::dbNet_create $block "scan_tile_out_$chain"]
  $out_pin connect $tile_out

  # East along the first band, then west along the second up to the tile
  set pin_x [expr {([[$in_pin getBBox] xMin] + [[$in_pin getBBox] xMax]) / 2}]
  set before [lmap entry [lindex $bands [expr {2 * $chain}]] {lindex $entry 2}]
  set after {}
  foreach entry [lindex $bands [expr {2 * $chain + 1}]] {
    if {[lindex $entry 0] > $pin_x} {
      lappend before [lindex $entry 2]
    } else {
      lappend after [lindex $entry 2]
    }
  }
  # The nearest register on the core clock starts the chain
  set first 0
  while {$first < [llength $before] && ![may_start_chain [lindex $before $first]]} {
    incr first
  }
  if {$first == [llength $before]} {
    stage_fail "chain $chain has no flop on the core clock that may start it"
  }
  if {$first} {
    puts "chain $chain starts on [inst_path [lindex $before $first]], ahead of $first APB registers"
    set before [concat [list [lindex $before $first]] [lreplace $before $first $first]]
  }
  # The nearest register of the core clock that is no synchronizer's first
  # stage ends the chain. scan_out is timed against the core clock, and in
  # run 32 chain 4 ended on an APB register, whose path to scan_out[4] was a
  # crossing with no qualifier in the functional mode (sign-off's crossings)
  if {[llength $after]} {
    set last [expr {[llength $after] - 1}]
    while {$last >= 0 && !([may_end_chain [lindex $after $last]] && [may_start_chain [lindex $after $last]])} {
      incr last -1
    }
    if {$last < 0} {
      stage_fail "chain $chain has no flop on the core clock that may end it"
    }
    if {$last < [llength $after] - 1} {
      puts "chain $chain ends on [inst_path [lindex $after $last]], after [expr {[llength $after] - 1 - $last}] other registers"
    }
    set after [concat [lreplace $after $last $last] [list [lindex $after $last]]]
  }

  set previous $head
  foreach inst $before {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $block $inst QN]
  }
  $in_pin connect [lockup_latch scan_lockup_in_$chain $in_pin $previous]
  set previous $tile_out
  set lockups 1
  set order "top [llength $before] > lockup > [$tile getName].$tile_chain"
  if {[llength $after]} {
    set previous [lockup_latch scan_lockup_out_$chain $out_pin $previous]
    incr lockups
    append order " > lockup > top [llength $after]"
  }
  foreach inst $after {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $block $inst QN]
  }

  # The port's load moves from the tile to the chain's last element
  foreach iterm [$tail getITerms] {
    $iterm disconnect
    $iterm connect $previous
  }
  foreach bterm [$tail getBTerms] {
    $bterm disconnect
    $bterm connect $previous
  }
  odb::dbNet_destroy $tail

  # Each scan flop inverts (SI to QN), the latches do not
  set top_count [expr {[llength $before] + [llength $after]}]
  set tile_count [dict get $tile_length $tile_chain]
  set length [expr {$top_count + $tile_count}]
  set last [expr {[llength $after] ? [inst_path [lindex $after end]] : "[$tile getName]/${scan_out}\[$tile_chain\]"}]
  puts $report [format "%-5d %6d %6d %6d %6d %-7s %-44s %s" $chain $length $top_count $tile_count $lockups \
    [expr {$length % 2 ? "odd" : "even"}] $last $order]
}
close $report
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every scan input is driven now, so an open one or any finding of
# check_setup stops the stage
step check
set open {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match SDF* [$master getName]]} continue
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    lappend open [inst_path $inst]
  }
}
if {[llength $open]} {
  stage_fail "[llength $open] scan inputs open, first: [lrange $open 0 4]"
}
check_constraints $out_dir/reports/3_scan_check_setup.txt

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# Shift paths are timed with the functional ones from here on, as in the
# later stages
step repair
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------
step report
estimate_parasitics -placement
report_stage 3_scan
write_db $out_dir/3_scan.odb
write_verilog $out_dir/3_scan.v
step done
