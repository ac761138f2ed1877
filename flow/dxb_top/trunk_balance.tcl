# ============================================================================
# trunk_balance.tcl : delay on the trunk's early branches after global route
# ============================================================================

# Every global route gives the trunk's nets other shapes, and with them
# other delays. Cut into runs of at most 36 um (cts.tcl), the trunk still
# came out of run 44's first global route with columns 4 and 5 about 28 ps
# after the others at SS, and out of its second with the east half 27 ps
# before the west.
#
# This step reads the arrival at SS on the global route's parasitics at
# the inputs of the eight taps (the last of their delay buffers) and at
# the eight tiles' clk pins. Each group is balanced to its latest pin, with
# buffers in front of the early pins (balance_trunk), and each round is
# routed again incrementally. Each of these pins hangs alone on the net of
# the buffer before it, so the new buffers go on those nets, and no net
# with other sinks gains or loses a pin. The trunk's buffers are locked
# while the new ones are legalised, so the shared trunk nets are not
# routed again and keep the shapes that were measured. Every arrival
# before and after goes to a report.
#
# An earlier version, on the trunk of runs 28 and 29 (runs of up to 144 um,
# with the taps one buffer deep and the tiles' buffers on the shared trunk
# nets), moved pins that it had not touched by up to 41.5 ps and spread the
# taps more than it found them.

# Clock arrival at a pin at SS, in ps
proc trunk_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

# Each group: the pin whose arrival is balanced and the pin that a delay
# buffer goes in front of
proc trunk_balance_groups {} {
  set groups {}
  for {set t 0} {$t < 8} {incr t} {
    dict set groups tap$t  [list clock_tap_$t/A clock_tap_$t/A]
    dict set groups tile$t [list u_tile$t/clk u_tile$t/clk]
  }
  return $groups
}

proc trunk_balance_table {out title} {
  puts $out $title
  dict for {name pins} [trunk_balance_groups] {
    puts $out [format "  %-6s %-24s %8.1f ps" $name [lindex $pins 0] [trunk_arrival [lindex $pins 0]]]
  }
}

# The pins of one kind (tap or tile): measured pin and front pin by index
proc trunk_balance_pins {kind} {
  set pins {}
  for {set t 0} {$t < 8} {incr t} {
    lappend pins [dict get [trunk_balance_groups] $kind$t]
  }
  return $pins
}

# Balances each kind to the arrival of its latest pin as first measured.
# The first round puts one buffer in front of each pin that is early by
# more than half a buffer and measures what that buffer added; the later
# rounds put in front of each pin as many more as its measured step
# rounds its remaining lead to. A target that was fixed at the start
# cannot drift up as pins are delayed.
proc balance_trunk {report buffers step_ps max_rounds {tag ""}} {
  global block
  set out [open $report w]
  trunk_balance_table $out "before (SS, global route parasitics)"
  set targets [dict create]
  set steps [dict create]
  foreach kind {tap tile} {
    set latest 0.0
    foreach pins [trunk_balance_pins $kind] {
      set latest [expr {max($latest, [trunk_arrival [lindex $pins 0]])}]
      dict set steps [lindex $pins 0] $step_ps
    }
    dict set targets $kind $latest
    puts $out [format "target %s: %.1f ps" $kind $latest]
  }
  for {set round 1} {$round <= $max_rounds} {incr round} {
    global_route -start_incremental
    set added [dict create]
    foreach kind {tap tile} {
      set t -1
      foreach pins [trunk_balance_pins $kind] {
        incr t
        lassign $pins measured front
        set arrival [trunk_arrival $measured]
        set step [dict get $steps $measured]
        set count [expr {int(floor(([dict get $targets $kind] - $arrival) / $step + 0.5))}]
        # One buffer in the first round, to measure it; at most four later
        set count [expr {min($count, $round == 1 ? 1 : 4)}]
        if {$count < 1} continue
        set net [get_full_name [get_nets -of_objects [get_pins $front]]]
        set driver [get_pins -of_objects [get_nets -of_objects [get_pins $front]] -filter "direction==output"]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        lassign [$inst getLocation] x y
        set buffer [dict get $buffers $kind]
        for {set i 0} {$i < $count} {incr i} {
          insert_buffer -buffer_cell $buffer -net $net -load_pins [list $front] \
            -location [list [microns $x] [microns $y]] \
            -buffer_name clock_balance_${tag}${kind}${t}_${round}_$i -net_name clock_balance_${tag}${kind}${t}_${round}_${i}_net
          set net [get_full_name [get_nets -of_objects [get_pins $front]]]
        }
        dict set added $measured [list $count $arrival]
      }
    }
    if {[dict size $added] == 0} {
      global_route -end_incremental
      break
    }
    # The trunk's buffers stay where they are, so that their nets keep
    # their routes
    set locked {}
    foreach inst [$block getInsts] {
      if {[regexp {^clock_(trunk|column|tap|tile)_} [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
    set total 0
    dict for {measured entry} $added {
      lassign $entry count before
      incr total $count
      set step [expr {max(5.0, ([trunk_arrival $measured] - $before) / $count)}]
      dict set steps $measured $step
    }
    puts $out [format "round %d: %d buffers in front of %d pins" $round $total [dict size $added]]
    puts "trunk balance: round $round, $total buffers in front of [dict size $added] pins"
  }
  trunk_balance_table $out "after"
  close $out
}
