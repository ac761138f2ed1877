# ============================================================================
# tree_report.tcl : constraints and reports once the clock tree is built
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Once the tree is built, the SDC measures the registers' mean clock arrival
# and puts every port budget behind it. The scan enable is left free, as in
# placement.
proc read_sdc_after_tree {file} {
  global scan_enable
  set ::clock_tree_built 1
  read_sdc_checked $file
  unset_case_analysis [get_ports $scan_enable]
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Clock buffers are the cells apart from clock gates that drive a clock net
proc clock_buffers {} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![is_logic_cell $master] || [$master isSequential]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend buffers $inst
        break
      }
    }
  }
  return $buffers
}

# Latency, skew and slew at the register clock pins, and the spread of the
# clock buffers over a 3 x 3 grid of the core against that of the flops.
# Late latency is the slow corner's, early latency the fast corner's.
proc report_clock_tree {stage} {
  global out_dir
  set file $out_dir/reports/${stage}_clock.txt
  set out [open $file w]

  set late {}
  set early {}
  set slew 0
  foreach pin [all_registers -clock_pins] {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  set late [lsort -real $late]
  set count [llength $late]
  set mean [expr {[tcl::mathop::+ {*}$late] / $count}]
  puts $out [format "%-28s %8d" "register clock pins" $count]
  puts $out [format "%-28s %8.1f ps" "late latency min" [lindex $late 0]]
  puts $out [format "%-28s %8.1f ps" "late latency mean" $mean]
  puts $out [format "%-28s %8.1f ps" "late latency max" [lindex $late end]]
  puts $out [format "%-28s %8.1f ps" "late spread 1% to 99%" \
    [expr {[lindex $late [expr {int(0.99 * $count)}]] - [lindex $late [expr {int(0.01 * $count)}]]}]]
  puts $out [format "%-28s %8.1f ps" "early latency min" [tcl::mathfunc::min {*}$early]]
  puts $out [format "%-28s %8.1f ps" "clock pin slew max" $slew]

  # Buffers against flops in each ninth of the core
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set buffers [clock_buffers]
  set bins {}
  foreach inst $buffers {
    dict lappend bins [grid_bin $inst $core] buffer
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
      dict lappend bins [grid_bin $inst $core] flop
    }
  }
  puts $out [format "%-28s %8d" "clock buffers" [llength $buffers]]
  puts $out ""
  puts $out [format "%-10s %8s %8s" "bin" "buffers" "flops"]
  foreach row {2 1 0} {
    foreach column {0 1 2} {
      set members [expr {[dict exists $bins "$column $row"] ? [dict get $bins "$column $row"] : {}}]
      puts $out [format "%-10s %8d %8d" "x$column y$row" \
        [llength [lsearch -all $members buffer]] [llength [lsearch -all $members flop]]]
    }
  }
  puts $out ""
  close $out

  foreach corner {slow fast} {
    report_clock_skew -setup -scenes $corner >> $file
    report_clock_skew -hold -scenes $corner >> $file
  }
}

proc grid_bin {inst core} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [expr {max(0, min(2, int(3.0 * ($x - [$core xMin]) / [$core dx])))}]
  set row    [expr {max(0, min(2, int(3.0 * ($y - [$core yMin]) / [$core dy])))}]
  return "$column $row"
}
