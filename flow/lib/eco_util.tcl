# ============================================================================
# eco_util.tcl : threshold-flavour swaps on a routed database
# ============================================================================
#
# The kit's cells come in three threshold flavours, named by the suffix
# _R, _L and _SL, from the slowest to the fastest. A swap between them
# keeps the cell's outline, pins and routing obstructions, which
# eco_check_swaps checks for every swap before the database is written.

set eco_flavours {R L SL}

# Each repair stops trying new swaps after ECO_MINUTES minutes (30 by
# default) and says so, so that a large design cannot hold the stage for
# hours; what is left shows in the stage's report
proc eco_deadline {} {
  set minutes [expr {[info exists ::env(ECO_MINUTES)] ? $::env(ECO_MINUTES) : 30}]
  expr {[clock seconds] + 60 * $minutes}
}

proc eco_past {deadline what left} {
  if {[clock seconds] < $deadline} {
    return 0
  }
  puts "eco: $what: time budget spent, $left candidates not tried"
  return 1
}

# Every instance's master and location, by database id, since instance
# names repeat between modules
proc eco_snapshot {block} {
  set snapshot {}
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getId] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $snapshot
}

# Extracted parasitics for both corners, then the SDC again, since the SDC
# picks its reference register from the clock arrivals that it sees
proc eco_read_parasitics {spef sdc} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_sdc_after_tree $sdc
}

proc eco_report {what} {
  set setup [expr {min([worst_slack_ps max slow], [worst_slack_ps max fast])}]
  set hold  [expr {min([worst_slack_ps min slow], [worst_slack_ps min fast])}]
  puts [format "eco: %s: setup %.1f ps, hold %.1f ps, %d slew violations" \
    $what $setup $hold [llength [slew_violators slow]]]
}

# The master of another flavour, or "" where the kit has none or it is not
# to be used
proc eco_flavour_master {master flavour} {
  global eco_flavours
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem current]} {
    return ""
  }
  if {$current eq $flavour} {
    return ""
  }
  set other [[ord::get_db] findMaster $stem$flavour]
  if {$other eq "NULL"} {
    return ""
  }
  set cells [get_lib_cells -quiet $stem$flavour]
  if {[llength $cells] == 0 || [get_property [lindex $cells 0] dont_use]} {
    return ""
  }
  return $other
}

proc eco_flavour_of {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    return $flavour
  }
  return ""
}

# The next flavour in the given direction (faster or slower)
proc eco_next_flavour {master direction} {
  global eco_flavours
  set index [lsearch $eco_flavours [eco_flavour_of $master]]
  if {$index < 0} {
    return ""
  }
  incr index [expr {$direction eq "faster" ? 1 : -1}]
  if {$index < 0 || $index >= [llength $eco_flavours]} {
    return ""
  }
  return [eco_flavour_master $master [lindex $eco_flavours $index]]
}

# Cells are handled as the timer's objects: a name from CTS or repair may
# hold the hierarchy divider and would not be found again by name
proc eco_inst {cell} {
  sta::sta_to_db_inst $cell
}

proc eco_swap {cell master} {
  replace_cell $cell [$master getName]
}

# Pins over their slew limit at one corner, parsed from the report; a line
# that does not parse stops the stage
proc slew_violators {corner} {
  set file $::out_dir/reports/eco_slew_$corner.rpt
  report_check_types -max_slew -violators -corner $corner > $file
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set pins {}
  foreach line $lines {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      stage_fail "slew report line not understood: $line"
    }
    if {[lsearch -exact $pins $pin] < 0} {
      lappend pins $pin
    }
  }
  return $pins
}

# The cell that drives a pin's net, or "" for a port
proc eco_driver {pin} {
  if {[get_property $pin direction] eq "output"} {
    set driver $pin
  } else {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  }
  if {[llength $driver] != 1} {
    return ""
  }
  return [get_cells -of_objects $driver]
}

# Slew: the driver of each pin over its limit takes the fastest flavour
proc eco_repair_slew {corner spef sdc} {
  for {set round 1} {$round <= 3} {incr round} {
    set pins [slew_violators $corner]
    if {[llength $pins] == 0} {
      return
    }
    set swapped 0
    set done {}
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        puts "eco: slew: pin $name not found by name, left as it is"
        continue
      }
      set cell [eco_driver $pin]
      if {$cell eq "" || [dict exists $done [get_full_name $cell]]} {
        continue
      }
      dict set done [get_full_name $cell] 1
      set master [eco_flavour_master [[eco_inst $cell] getMaster] SL]
      if {$master ne ""} {
        eco_swap $cell $master
        incr swapped
      }
    }
    eco_read_parasitics $spef $sdc
    puts "eco: slew round $round: [llength $pins] pins over, $swapped drivers made faster"
    if {$swapped == 0} {
      return
    }
  }
}

proc eco_worst {} {
  list [expr {min([worst_slack_ps max slow], [worst_slack_ps max fast])}] \
       [expr {min([worst_slack_ps min slow], [worst_slack_ps min fast])}]
}

# Setup: for each endpoint under the margin at the slow corner, the data
# path's cells take the next faster flavour, from the endpoint back, until
# the endpoint meets the margin. The resizer's own repair is not
# used: it removes the wires of every net that it touches. A swap stays
# only if it raises its endpoint's setup slack, lowers neither the worst
# setup slack nor hold below the worse of before and met.
proc eco_repair_setup {margin spef sdc} {
  set deadline [eco_deadline]
  set tried {}
  for {set round 1} {$round <= 5} {incr round} {
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $margin \
                        -group_path_count 200 -endpoint_path_count 1] {
      set end_pin [$path_end pin]
      set stages {}
      foreach pin [[$path_end path] pins] {
        # A port's name holds no divider; the timer's properties of a
        # port pin are not asked for
        if {[string first / [get_full_name $pin]] < 0} {
          continue
        }
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_clock]} {
          set cell [get_cells -of_objects $pin]
          set master [eco_next_flavour [[eco_inst $cell] getMaster] faster]
          if {$master ne ""} {
            lappend stages [list $end_pin $cell $master]
          }
        }
      }
      lappend candidates {*}$stages
    }
    if {[llength $candidates] == 0} {
      return
    }
    set kept 0
    set left [llength $candidates]
    foreach candidate $candidates {
      incr left -1
      if {[eco_past $deadline setup $left]} {
        break
      }
      lassign $candidate end_pin cell master
      set key "[get_full_name $cell] [$master getName]"
      if {[dict exists $tried $key] || [get_property $end_pin slack_max] >= $margin} {
        continue
      }
      dict set tried $key 1
      lassign [eco_worst] setup_before hold_before
      set end_before [get_property $end_pin slack_max]
      set old [[eco_inst $cell] getMaster]
      eco_swap $cell $master
      lassign [eco_worst] setup_after hold_after
      set end_after [get_property $end_pin slack_max]
      if {$end_after > $end_before && $setup_after >= $setup_before
          && $hold_after >= min($hold_before, 0)} {
        incr kept
        puts [format "eco: setup: %s to %s for %s, %.1f to %.1f ps; worst setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
          [get_full_name $cell] [$master getName] [get_full_name $end_pin] $end_before $end_after \
          $setup_before $setup_after $hold_before $hold_after]
      } else {
        eco_swap $cell $old
      }
    }
    eco_read_parasitics $spef $sdc
    if {$kept == 0 || [clock seconds] >= $deadline} {
      return
    }
  }
}

# Nets that hold wires, by database id
proc eco_routed_nets {block} {
  set routed {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      dict set routed [$net getId] [$net getName]
    }
  }
  return $routed
}

# Every net that held wires before the repair still holds them
proc eco_check_wires {block routed} {
  set lost {}
  foreach net [$block getNets] {
    if {[dict exists $routed [$net getId]] && [$net getWire] eq "NULL"} {
      lappend lost [$net getName]
    }
  }
  if {[llength $lost] > 0} {
    stage_fail "eco: [llength $lost] nets lost their wires, such as [lrange $lost 0 4]"
  }
}

# Hold: for each endpoint under the margin at the fast corner, the data
# path's cells take a slower flavour, or else the last clock buffer before
# the capturing register takes a faster one. The candidates are gathered
# before any swap, since a swap rebuilds the timing graph under the paths.
# A swap stays only if it raises its endpoint's hold slack, lowers neither
# the worst hold slack nor setup below the worse of before and met.
proc eco_repair_hold {margin spef sdc} {
  set deadline [eco_deadline]
  set tried {}
  for {set round 1} {$round <= 5} {incr round} {
    set candidates {}
    foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $margin \
                        -group_path_count 200 -endpoint_path_count 1] {
      set end_pin [$path_end pin]
      foreach pin [[$path_end path] pins] {
        if {[string first / [get_full_name $pin]] < 0} {
          continue
        }
        if {[get_property $pin direction] eq "output"} {
          set cell [get_cells -of_objects $pin]
          set master [eco_next_flavour [[eco_inst $cell] getMaster] slower]
          if {$master ne ""} {
            lappend candidates [list $end_pin $cell $master]
          }
        }
      }
      foreach pin [get_pins -of_objects [get_cells -of_objects $end_pin]] {
        if {[get_property $pin lib_pin_name] eq "CLK"} {
          set cell [eco_driver $pin]
          if {$cell ne ""} {
            set master [eco_next_flavour [[eco_inst $cell] getMaster] faster]
            if {$master ne ""} {
              lappend candidates [list $end_pin $cell $master]
            }
          }
        }
      }
    }
    if {[llength $candidates] == 0} {
      return
    }
    set kept 0
    set done_ends {}
    set left [llength $candidates]
    foreach candidate $candidates {
      incr left -1
      if {[eco_past $deadline hold $left]} {
        break
      }
      lassign $candidate end_pin cell master
      set end_name [get_full_name $end_pin]
      set key "[get_full_name $cell] [$master getName]"
      if {[dict exists $tried $key] || [dict exists $done_ends $end_name]} {
        continue
      }
      dict set tried $key 1
      lassign [eco_worst] setup_before hold_before
      set end_before [get_property $end_pin slack_min]
      set old [[eco_inst $cell] getMaster]
      eco_swap $cell $master
      lassign [eco_worst] setup_after hold_after
      set end_after [get_property $end_pin slack_min]
      if {$end_after > $end_before && $hold_after >= $hold_before
          && $setup_after >= min($setup_before, 0)} {
        incr kept
        dict set done_ends $end_name 1
        puts [format "eco: hold: %s to %s for %s, %.1f to %.1f ps; worst hold %.1f to %.1f ps, setup %.1f to %.1f ps" \
          [get_full_name $cell] [$master getName] $end_name $end_before $end_after \
          $hold_before $hold_after $setup_before $setup_after]
      } else {
        eco_swap $cell $old
      }
    }
    eco_read_parasitics $spef $sdc
    if {$kept == 0 || [clock seconds] >= $deadline} {
      return
    }
  }
}

# Every change since the snapshot is a swap between flavours of one cell,
# with the same outline, pins and obstructions, in the same place
proc eco_pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  # Obstructions count on the routing and cut layers. The flavours differ
  # only in their threshold implant, which the kit draws as an obstruction.
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} {
      continue
    }
    lappend shapes [list OBS [$layer getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

proc eco_check_swaps {block before} {
  set db [ord::get_db]
  set swaps 0
  set seen {}
  foreach inst [$block getInsts] {
    set id [$inst getId]
    set name [$inst getName]
    dict set seen $id 1
    if {![dict exists $before $id]} {
      stage_fail "eco: $name was added"
    }
    lassign [dict get $before $id] old_name location
    if {$location ne [$inst getLocation]} {
      stage_fail "eco: $name moved"
    }
    set new [$inst getMaster]
    if {$old_name eq [$new getName]} {
      continue
    }
    set old [$db findMaster $old_name]
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]
        || [eco_pin_shapes $old] ne [eco_pin_shapes $new]} {
      stage_fail "eco: $name changed from $old_name to [$new getName], whose layout differs"
    }
    incr swaps
  }
  if {[dict size $seen] != [dict size $before]} {
    stage_fail "eco: [expr {[dict size $before] - [dict size $seen]}] cells were removed"
  }
  return $swaps
}

# ----------------------------------------------------------------------------
# Clock trunk balance by flavour
# ----------------------------------------------------------------------------

# A block's clock trunk ends in groups of pins that should see the clock
# together (for the top: the eight taps' outputs, and the eight tiles' clk
# pins). A member later than its group's earliest, as first measured, by
# more than the tolerance is brought forward by a faster flavour of one buffer on its
# path from the clock port, chosen among the buffers whose every member
# downstream, in any group, is late, the one that serves the most members
# first. No other cell changes, so the routing stays as it is.

# Cells on the clock path from the port to a pin, nearest first
proc eco_clock_chain {pin} {
  set chain {}
  set current [get_pins $pin]
  for {set depth 0} {$depth < 64} {incr depth} {
    set cell [eco_driver $current]
    if {$cell eq ""} {
      return $chain
    }
    lappend chain [get_full_name $cell]
    set inputs [get_pins -of_objects $cell -filter "direction==input"]
    if {[llength $inputs] != 1} {
      return $chain
    }
    set current $inputs
  }
  stage_fail "clock path to $pin is deeper than 64 cells"
}

# groups: a dict of group name to a list of pins; returns the number of swaps
proc eco_balance_clock {groups tolerance max_swaps report} {
  set out [open $report w]
  set chains [dict create]
  dict for {group pins} $groups {
    foreach pin $pins {
      dict set chains $pin [eco_clock_chain $pin]
    }
  }
  # Each group's target is its earliest member as first measured, so that
  # a swap that brings one member ahead of it does not make the others late
  set targets [dict create]
  dict for {group pins} $groups {
    dict set targets $group [tcl::mathfunc::min {*}[lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]]
  }
  set swaps 0
  while {1} {
    set late [dict create]
    puts $out "arrivals at SS (ps), swap $swaps:"
    dict for {group pins} $groups {
      set arrivals [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
      set earliest [dict get $targets $group]
      foreach pin $pins arrival $arrivals {
        set flag [expr {$arrival - $earliest > $tolerance}]
        if {$flag} {
          dict set late $pin 1
        }
        puts $out [format "  %-8s %-26s %8.1f %s" $group $pin $arrival [expr {$flag ? "late" : ""}]]
      }
    }
    if {[dict size $late] == 0 || $swaps >= $max_swaps} {
      break
    }
    # Members downstream of each cell
    set serves [dict create]
    dict for {pin chain} $chains {
      foreach cell $chain {
        dict lappend serves $cell $pin
      }
    }
    set best ""
    set best_count 0
    dict for {cell pins} $serves {
      set all_late 1
      foreach pin $pins {
        if {![dict exists $late $pin]} {
          set all_late 0
          break
        }
      }
      if {!$all_late || [llength $pins] <= $best_count} continue
      set master [eco_next_flavour [[eco_inst [get_cells $cell]] getMaster] faster]
      if {$master eq ""} continue
      set best $cell
      set best_count [llength $pins]
      set best_master $master
    }
    if {$best eq ""} {
      puts $out "no faster flavour left on a path that serves only late members"
      break
    }
    puts $out "swap $best to [$best_master getName] (serves $best_count late members)"
    eco_swap [get_cells $best] $best_master
    incr swaps
  }
  close $out
  return $swaps
}
