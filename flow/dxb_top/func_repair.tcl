# ============================================================================
# func_repair.tcl : setup and hold repair in the functional mode, after the
#                   clock tree
# ============================================================================

# Two faults of run 27 (record "Run record: top on the final tile views, run
# 27", section 5) are met here.
#
# 1. The functional mode holds scan_en at 0 in sign-off, but the stages left
#    it free after the tree. The paths from scan_in to the APB registers'
#    scan inputs then missed setup by up to 432 ps. The resizer keeps a hold
#    buffer only if the design's worst setup slack does not get worse, so
#    with those paths in the design every hold buffer that cost up to 400 ps
#    of setup on another path was kept. Setup and hold are now repaired with
#    scan_en held at 0, as sign-off times this mode. Hold on the scan chains
#    is repaired in the shift mode's own stage (shift_hold.tcl), which times
#    every chain with scan_en at 1.
#
# 2. The resizer puts a hold buffer on the first net of the worst hold path
#    whose loads miss hold, and delays every such load. On the slice inputs
#    (slcN_rsp_valid) that net is the input's stem, whose gates feed both
#    the late control registers that need the delay and the enables of the
#    response input buffer's clock gates, which are clocked about 90 ps
#    before the mean and have no setup room for it: six hold buffers of
#    about 190 ps at SS stood on that stem in run 27, and the enables missed
#    setup by up to 181 ps. The nets that lead into a clock gate's enable are
#    marked do-not-touch for a first hold repair, so that its buffers land
#    on the branches to the registers alone. A second repair, with the marks
#    lifted, takes the endpoints that the first one could not reach, and the
#    resizer's setup guard then holds, since the design's worst setup slack
#    is a real path's.

# The functional constraints after the tree, with scan_en at 0 as in sign-off
proc read_func_sdc_after_tree {} {
  global sdc_func scan_enable
  read_sdc_after_tree $sdc_func
  set_case_analysis 0 [get_ports $scan_enable]
}

# The nets on the combinational paths into the clock gates' enable pins, up
# to the registers, blocks and ports that start them
proc gate_enable_nets {} {
  set block [ord::get_db_block]
  set todo {}
  set gates 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    set enable [$inst findITerm ENA]
    if {$enable eq "NULL" || ![string match ICG* [$master getName]]} continue
    incr gates
    if {[$enable getNet] ne "NULL"} {
      lappend todo [$enable getNet]
    }
  }
  set seen [dict create]
  set nets {}
  while {[llength $todo]} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    set name [$net getName]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[$master isSequential] || [$master isBlock]} continue
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend todo [$input getNet]
        }
      }
    }
  }
  if {$gates == 0 || [llength $nets] == 0} {
    stage_fail "no clock gate enable found ($gates gates, [llength $nets] nets)"
  }
  puts "gate enables: $gates clock gates, [llength $nets] nets on their enable paths"
  return $nets
}

proc hold_buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# Setup repair, then hold repair first off the clock gates' enable paths and
# then with those paths free
proc repair_func_timing {setup_margin hold_margin} {
  read_func_sdc_after_tree
  repair_timing -setup -setup_margin $setup_margin
  foreach corner {slow fast} {
    puts [format "func before hold repair: setup %.1f ps, hold %.1f ps at %s" \
      [worst_slack_ps max $corner] [worst_slack_ps min $corner] $corner]
  }
  set nets [gate_enable_nets]
  foreach net $nets {
    $net setDoNotTouch 1
  }
  set before [hold_buffer_count]
  repair_timing -hold -hold_margin $hold_margin
  set first [hold_buffer_count]
  foreach net $nets {
    $net setDoNotTouch 0
  }
  repair_timing -hold -hold_margin $hold_margin
  set second [hold_buffer_count]
  puts [format "func hold repair: %d buffers off the enable paths, %d after" \
    [expr {$first - $before}] [expr {$second - $first}]]
  foreach corner {slow fast} {
    puts [format "func after hold repair: setup %.1f ps, hold %.1f ps at %s" \
      [worst_slack_ps max $corner] [worst_slack_ps min $corner] $corner]
  }
}
