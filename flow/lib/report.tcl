# ============================================================================
# report.tcl : stage reports and constraint checks
# ============================================================================

# ----------------------------------------------------------------------------
# Constraint checks
# ----------------------------------------------------------------------------

# A clean read gives no warning, so any warning (an object that matches
# nothing, a list with no valid object) stops the stage.
proc read_sdc_checked {file} {
  utl::teeStringBegin
  read_sdc $file
  set text [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[WARNING [^\]]+\].*$} $text]
  if {[llength $warnings]} {
    stage_fail "$file: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

# Unconstrained endpoints, unclocked registers, loops and the rest of
# check_setup stop the stage.
proc check_constraints {file} {
  utl::teeStringBegin
  check_setup -verbose
  set text [string trim [utl::teeStringEnd]]
  set out [open $file w]
  puts $out $text
  close $out
  if {$text ne ""} {
    stage_fail "check_setup is not clean, see $file"
  }
}

# Both supply nets must reach every instance through the grid
proc check_supply_nets {} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::out_dir/reports/grid_$net.txt} message]} {
      stage_fail "supply net $net: $message"
    }
  }
}

# ----------------------------------------------------------------------------
# Cell counts by threshold flavour
# ----------------------------------------------------------------------------
proc vt_counts {} {
  set counts {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![is_logic_cell $master]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  return $counts
}

# ----------------------------------------------------------------------------
# Stage summary
# ----------------------------------------------------------------------------
proc report_stage {stage} {
  global out_dir
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

  set logic 0
  set taps 0
  set tap_area 0
  set flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[is_logic_cell $master]} {
      incr logic
      if {[$master isSequential]} {
        incr flops
      }
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
      set tap_area [expr {$tap_area + $area}]
    }
  }
  set area [cell_area]
  set counts [vt_counts]

  set out [open $out_dir/reports/${stage}_summary.txt w]
  puts $out [format "%-24s %10s" stage $stage]
  puts $out [format "%-24s %10.1f ps" "setup wns (slow)" [worst_slack_ps max slow]]
  puts $out [format "%-24s %10.1f ps" "setup tns (slow)" [total_slack_ps max slow]]
  puts $out [format "%-24s %10.1f ps" "hold wns (fast)" [worst_slack_ps min fast]]
  puts $out [format "%-24s %10.1f ps" "hold wns (slow)" [worst_slack_ps min slow]]
  puts $out [format "%-24s %10.3f x %.3f um" core [microns [$core dx]] [microns [$core dy]]]
  puts $out [format "%-24s %10.1f um2" "cell area" $area]
  puts $out [format "%-24s %10.1f %%" utilization [expr {100 * ($area + $tap_area) / $core_area}]]
  puts $out [format "%-24s %10d" "logic cells" $logic]
  puts $out [format "%-24s %10d" "sequential cells" $flops]
  puts $out [format "%-24s %10d" "tap cells" $taps]
  dict for {vt count} $counts {
    puts $out [format "%-24s %10d %6.1f %%" "cells $vt" $count [expr {100.0 * $count / $logic}]]
  }
  close $out

  report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout cap slew} \
    -format full_clock_expanded > $out_dir/reports/${stage}_setup_paths.txt
  report_checks -path_delay min -scenes fast -group_path_count 5 \
    > $out_dir/reports/${stage}_hold_paths.txt
  report_design_area
}

proc worst_slack_ps {side corner} {
  sta::worst_slack -corner $corner -$side
}

proc total_slack_ps {side corner} {
  sta::total_negative_slack -corner $corner -$side
}
