# ============================================================================
# func_repair.tcl : setup and hold repair in the functional mode, after the
#                   clock tree
# ============================================================================

# Two faults of run 27 (record "Run record: top on the final tile views, run
# 27", section 5) are met here.
#
# 1. The resizer keeps a hold buffer only if the design's worst setup slack
#    does not get worse. In run 27 the worst was a flow artefact of -432 ps
#    (scan_in to APB registers, now gone: see scan.tcl), so every hold
#    buffer that cost less than that on another path was kept. Repair now
#    runs with scan_en held at 0, as sign-off times the functional mode.
#    The scan inputs' setup and hold checks stay timed, as in sign-off.
#
# 2. The resizer puts a hold buffer on the first net of the worst hold path
#    whose loads miss hold, and delays every such load. On the slice inputs
#    (slcN_rsp_valid) that net is the input's stem, whose gates feed both
#    the late control registers that need the delay and the enables of the
#    response input buffer's clock gates, which are clocked about 90 ps
#    before the mean and have no setup room for it: six hold buffers of
#    about 190 ps at SS stood on that stem in run 27, and the enables missed
#    setup by up to 181 ps. The nets that lead into a clock gate's enable are
#    marked do-not-touch for the first hold repairs, so that their buffers
#    land on the branches to the registers alone. A last repair lifts the
#    marks but on the nets that an input port reaches, for the endpoints
#    that only a marked net leads to, such as a scan input whose previous
#    register also feeds an enable. (In a first trial of run 28 that last
#    repair lifted every mark and put two hold buffers back on the stem of
#    slc7_rsp_valid, for a head_pending register 78 ps behind the reference
#    register at FF; the enables then missed setup by 33 ps after the tree.)

# The functional constraints after the tree, with scan_en at 0 as in sign-off
proc read_func_sdc_after_tree {} {
  global sdc_func scan_enable
  read_sdc_after_tree $sdc_func
  set_case_analysis 0 [get_ports $scan_enable]
}

# The nets on the combinational paths into the clock gates' enable pins, up
# to the registers, blocks and ports that start them; with from_ports, only
# those that an input port reaches
proc gate_enable_nets {{from_ports 0}} {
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
  if {!$from_ports} {
    puts "gate enables: $gates clock gates, [llength $nets] nets on their enable paths"
    return $nets
  }
  set reached [port_fanout_nets]
  set kept {}
  foreach net $nets {
    if {[dict exists $reached [$net getName]]} {
      lappend kept $net
    }
  }
  if {[llength $kept] == 0} {
    stage_fail "no enable path net is reached from an input port"
  }
  puts "gate enables: [llength $kept] of [llength $nets] enable path nets reached from input ports"
  return $kept
}

# Names of the nets on the combinational paths from the input ports, up to
# the registers and blocks that end them
proc port_fanout_nets {} {
  set block [ord::get_db_block]
  set todo {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
      lappend todo [$bterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $todo]} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    set name [$net getName]
    if {[dict exists $seen $name]} continue
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    dict set seen $name 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isSequential] || [$master isBlock]} continue
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend todo [$output getNet]
        }
      }
    }
  }
  return $seen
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

# Setup repair, then hold repair: two rounds off the clock gates' enable
# paths, and a last one off those of their nets that an input port reaches
proc repair_func_timing {setup_margin hold_margin} {
  read_func_sdc_after_tree
  repair_timing -setup -setup_margin $setup_margin
  foreach corner {slow fast} {
    puts [format "func before hold repair: setup %.1f ps, hold %.1f ps at %s" \
      [worst_slack_ps max $corner] [worst_slack_ps min $corner] $corner]
  }
  set all_nets  [gate_enable_nets]
  set port_nets [gate_enable_nets 1]
  foreach {round nets} [list 1 $all_nets 2 $all_nets 3 $port_nets] {
    foreach net $nets {
      $net setDoNotTouch 1
    }
    set before [hold_buffer_count]
    repair_timing -hold -hold_margin $hold_margin
    foreach net $nets {
      $net setDoNotTouch 0
    }
    puts [format "func hold repair round %d: %d buffers, hold %.1f ps at FF" $round \
      [expr {[hold_buffer_count] - $before}] [worst_slack_ps min fast]]
  }
  repair_port_hold $port_nets $hold_margin $setup_margin
  foreach corner {slow fast} {
    puts [format "func after hold repair: setup %.1f ps, hold %.1f ps at %s" \
      [worst_slack_ps max $corner] [worst_slack_ps min $corner] $corner]
  }
}

# Hold from an input port whose path leaves a marked net (one that leads to
# a clock gate's enable) into a gate that leads to no enable. The resizer
# cannot delay the marked net without delaying the enable, and puts its
# buffers further on, where the register's own setup paths join (run 28:
# slcN_rsp_valid to the response input buffers' head_pending and
# head_select registers, -35.3 ps at FF after global route, with those
# registers' setup at -1.5 ps at SS after the tree). Here a chain of delay
# buffers goes in front of the gate's input pin alone, as long as the setup
# slack through that pin at SS covers the chain.
set port_hold_buffer BUFx2_ASAP7_75t_R
# Delay of one such buffer at FF and at SS on a short net, in ps
set port_hold_step_fast 10.0
set port_hold_step_slow 22.0

proc repair_port_hold {marked_nets hold_margin setup_margin} {
  global port_hold_buffer port_hold_step_fast port_hold_step_slow port_hold_index
  if {![info exists port_hold_index]} {
    set port_hold_index 0
  }
  set marked [dict create]
  foreach net $marked_nets {
    dict set marked [$net getId] 1
  }
  # The paths are read in full first: a later search or netlist change
  # frees them
  set fronts [dict create]
  foreach path [find_timing_paths -from [port_balance_inputs] -path_delay min \
                  -slack_max $hold_margin -group_path_count 10000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    # The last input pin on the path whose net is marked
    set front ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {$pin eq "" || $pin eq "NULL"} continue
      if {[get_cells -quiet -of_objects $pin] eq ""} continue
      if {[get_property $pin direction] ne "input"} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set db_net [sta::sta_to_db_net $net]
      if {$db_net ne "NULL" && [dict exists $marked [$db_net getId]]} {
        set front $pin
      }
    }
    if {$front eq ""} continue
    set key [get_full_name $front]
    if {![dict exists $fronts $key] || $slack < [lindex [dict get $fronts $key] 1]} {
      dict set fronts $key [list $front $slack]
    }
  }
  set chains 0
  set buffers 0
  set short 0
  dict for {key entry} $fronts {
    lassign $entry front slack
    set count [expr {int(ceil(($hold_margin - $slack) / $port_hold_step_fast))}]
    set room [expr {[get_property $front slack_max] - $setup_margin}]
    set allowed [expr {int(floor($room / $port_hold_step_slow))}]
    if {$allowed < $count} {
      incr short
      set count $allowed
    }
    if {$count < 1} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $front]]
    lassign [$inst getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      incr port_hold_index
      insert_buffer -buffer_cell $port_hold_buffer -net [get_nets -of_objects $front] \
        -load_pins [list $front] -location [list [microns $x] [microns $y]] \
        -buffer_name port_hold_$port_hold_index -net_name port_hold_${port_hold_index}_net
      incr buffers
    }
    incr chains
  }
  puts [format "port hold repair: %d chains, %d buffers, %d short of setup room; hold %.1f ps at FF" \
    $chains $buffers $short [worst_slack_ps min fast]]
}
