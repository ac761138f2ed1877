# ============================================================================
# port_balance.tcl : clock arrival of the registers on port paths
# ============================================================================

# Sign-off holds every register on a port path within 5% of the period of
# the mean clock arrival of those registers, at every corner. The tree
# below the taps left the ungated registers of each slice's response input
# and forward output, such as head_select and the credit counters, about
# 100 ps ahead of the gated payload registers beside them (run 23: 128 ps at
# SS against 47.2 ps, 308 of 3,152 registers). The early registers on one
# clock net are moved as a group behind a chain of clock buffers, placed at
# their centre, whose length follows their distance from the mean. The
# chain grows over a few rounds, each measured at the slow corner with
# placement parasitics. Late registers are left as they are.

# Inputs other than clocks, resets and the test controls
proc port_balance_inputs {} {
  global scan_enable
  set skip [list clk pclk rst_n presetn $scan_enable test_mode]
  set inputs {}
  foreach port [all_inputs] {
    set name [get_name $port]
    if {$name in $skip} continue
    lappend inputs $port
  }
  return $inputs
}

# Clock pins (full names) of the registers of a clock on port paths
proc port_balance_pins {clock} {
  set pins [dict create]
  set clock_pins [dict create]
  # A tile's clock pin stands ahead of the top's registers by the tile's own
  # insertion delay, by design, and is no register of the top's: in the first
  # trial of this step the tiles were taken for early registers and their
  # clock pins got seven more buffers each
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    dict set clock_pins [get_name $cell] [get_full_name $pin]
  }
  # Each search's path ends are read before the next search, which frees them
  foreach {end options} [list endpoint [list -from [port_balance_inputs]] \
                              startpoint [list -to [all_outputs]]] {
    foreach path [find_timing_paths {*}$options -path_delay max \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set cell [get_cells -quiet -of_objects [get_property $path $end]]
      if {$cell eq ""} continue
      set name [get_name $cell]
      if {[dict exists $clock_pins $name]} {
        dict set pins [dict get $clock_pins $name] 1
      }
    }
  }
  return [dict keys $pins]
}

# Arrival (ps) of each pin, their mean and their spread from it
proc port_balance_arrivals {pins} {
  set arrivals [dict create]
  set sum 0.0
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    dict set arrivals $pin $arrival
    set sum [expr {$sum + $arrival}]
  }
  set mean [expr {$sum / max(1, [llength $pins])}]
  set early 0.0
  set late 0.0
  dict for {pin arrival} $arrivals {
    set early [expr {max($early, $mean - $arrival)}]
    set late  [expr {max($late, $arrival - $mean)}]
  }
  return [list $arrivals $mean $early $late]
}

# Moves the given clock pins (full names, all on one net) behind a chain of
# count buffers driven from that net
proc port_balance_chain {net iterms count master} {
  global port_balance_index
  set block [ord::get_db_block]
  set xs 0
  set ys 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
    incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$xs / [llength $iterms]}]
  set y [expr {$ys / [llength $iterms]}]
  set input $net
  for {set i 0} {$i < $count} {incr i} {
    set name "clkbuf_port_$port_balance_index"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "clknet_port_$port_balance_index"]
    incr port_balance_index
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input $output
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $input
  }
}

# Delays the early registers of a clock on port paths. A register more than
# lead + tolerance ps before the mean is early; each round gives every net's
# early registers a chain of at most max_chain buffers, as many as their
# distance from lead ps before the mean holds of the delay that one buffer
# added in the round before (step_ps at first), rounded; it stops when no
# net earns a buffer. The chains aim short of the mean, since a register
# clocked at the mean or later needs hold delay on its input path (input
# budgets have no minimum delay beyond the mean), and those paths share
# their logic with the enables of the clock gates beside the register,
# whose clock comes about 90 ps before the mean: aimed at the mean, the
# hold buffers on the slice inputs left those enables 121 ps short of
# setup. Returns the spread {early late} from the mean after the last round.
proc balance_port_registers {clock lead tolerance step_ps rounds max_chain master_name} {
  global port_balance_index
  set port_balance_index 0
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    stage_fail "port balance: no master $master_name"
  }
  set pins [port_balance_pins $clock]
  if {![llength $pins]} {
    stage_fail "port balance: no register of $clock on a port path"
  }
  set last {}
  for {set round 0} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    lassign [port_balance_arrivals $pins] arrivals mean early late

    # The delay that one buffer added in the last round
    set added 0.0
    set buffers 0
    foreach group $last {
      lassign $group group_pins count old_mean
      set sum 0.0
      foreach pin $group_pins {
        set sum [expr {$sum + [dict get $arrivals $pin]}]
      }
      set added [expr {$added + $sum / [llength $group_pins] - $old_mean}]
      incr buffers $count
    }
    if {$buffers > 0 && $added > 0} {
      set step_ps [expr {$added / $buffers}]
    }
    puts [format "port balance: round %d, %d registers of %s, mean %.1f ps, earliest %.1f ps before, latest %.1f ps after, %.1f ps a buffer" \
      $round [llength $pins] $clock $mean $early $late $step_ps]
    if {$round == $rounds || $early <= $lead + $tolerance} break

    # Early pins by the clock net that drives them
    set groups [dict create]
    dict for {pin arrival} $arrivals {
      if {$mean - $arrival <= $lead + $tolerance} continue
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      if {$iterm eq "NULL" || $iterm eq ""} {
        stage_fail "port balance: no pin $pin in the database"
      }
      dict lappend groups [[$iterm getNet] getName] [list $pin $iterm $arrival]
    }
    set last {}
    set moved 0
    set total 0
    dict for {net_name members} $groups {
      set sum 0.0
      set iterms {}
      set group_pins {}
      foreach member $members {
        lassign $member pin iterm arrival
        lappend group_pins $pin
        lappend iterms $iterm
        set sum [expr {$sum + $arrival}]
      }
      set group_mean [expr {$sum / [llength $members]}]
      set count [expr {min($max_chain, int(round(($mean - $lead - $group_mean) / $step_ps)))}]
      if {$count < 1} continue
      port_balance_chain [$block findNet $net_name] $iterms $count $master
      lappend last [list $group_pins $count $group_mean]
      incr moved [llength $iterms]
      incr total $count
    }
    puts "port balance: round $round moved $moved registers on [llength $last] nets behind $total buffers"
    if {!$total} break
  }
  return [list $early $late]
}
