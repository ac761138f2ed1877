# ============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ============================================================================

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    stage_fail "scan port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst term} {
  set iterm [$inst findITerm $term]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$term"]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Swap plain flops for scan flops
# ----------------------------------------------------------------------------

# The scan flop keeps the plain flop's name and its CLK, D and QN nets. Both
# kinds have only QN, so no output changes polarity.
proc swap_scan_flops {} {
  global scan_flop_map scan_enable out_dir
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [port_net $block $scan_enable]

  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx\d+)(_ASAP7_75t_\w+)$} $master_name -> kind suffix]} continue
    if {![dict exists $scan_flop_map $kind]} {
      stage_fail "no scan flop for $master_name ([$inst getName])"
    }
    set scan_master [$db findMaster [dict get $scan_flop_map $kind]$suffix]

    set name [$inst getName]
    set nets {}
    foreach term {CLK D QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $term] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }

  set plain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
      lappend plain "[$inst getName] ([$master getName])"
    }
  }
  if {[llength $plain]} {
    stage_fail "flops without scan: [lrange $plain 0 9]"
  }
  puts "scan: $swapped flops swapped to scan flops"
  return $swapped
}

# ----------------------------------------------------------------------------
# Stitch chains by location
# ----------------------------------------------------------------------------

# Flops are ordered in a snake over horizontal bands from north to south and
# cut into chains of equal length. A flop that matches scan_not_last never ends
# a chain, so no chain ends on a synchronizer's first stage.
proc stitch_scan_chains {} {
  global scan_chains scan_in scan_out scan_not_last out_dir
  set block [ord::get_db_block]
  set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

  set entries {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend entries [list $row $key $inst]
  }
  set ordered [lsort -integer -index 1 $entries]
  set ordered [lsort -integer -decreasing -index 0 $ordered]
  set flops [lmap entry $ordered {lindex $entry 2}]
  set count [llength $flops]
  if {$count < $scan_chains} {
    stage_fail "only $count scan flops for $scan_chains chains"
  }

  set report [open $out_dir/reports/scan_chains.txt w]
  puts $report [format "%-6s %7s  %-40s %s" chain length first last]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last  [expr {($chain + 1) * $count / $scan_chains - 1}]
    set members [lrange $flops $first $last]

    set tail [lindex $members end]
    foreach pattern $scan_not_last {
      if {[string match $pattern [$tail getName]]} {
        set members [linsert [lrange $members 0 end-1] end-1 $tail]
        break
      }
    }

    set previous [port_net $block "${scan_in}\[$chain\]"]
    foreach inst $members {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [output_net $block $inst QN]
    }

    set out_term [$block findBTerm "${scan_out}\[$chain\]"]
    if {$out_term eq "NULL"} {
      stage_fail "scan port ${scan_out}\[$chain\] is missing"
    }
    set old_net [$out_term getNet]
    if {$old_net ne "NULL"} {
      $out_term disconnect
      release_dead_net $old_net
    }
    $out_term connect $previous

    puts $report [format "%-6d %7d  %-40s %s" $chain [llength $members] \
      [inst_path [lindex $members 0]] [inst_path [lindex $members end]]]
  }
  close $report
  puts "scan: $count flops stitched into $scan_chains chains"
}

# The RTL ties each scan output low, and synthesis may put a buffer after
# the tie. Once the port moves to the chain, the net that it leaves goes
# with its driver, and so on back to the tie. A buffer left behind would
# keep the port's net name, and write_verilog would then join it to the port
# as a second driver.
proc release_dead_net {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF|HB|INV)} [[$inst getMaster] getName]]} return
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    release_dead_net $input
  }
}

# Nets that drive nothing, left by an earlier run of the stitching
proc release_dead_nets {} {
  set dead {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set loads 1
        break
      }
    }
    if {!$loads && [llength [$net getITerms]]} {
      lappend dead $net
    }
  }
  foreach net $dead {
    release_dead_net $net
  }
  puts "released [llength $dead] nets without loads"
}
