# ============================================================================
# cuts.tcl : routed wires across the crossbar strip's cuts
# ============================================================================

# Each cut is a vertical line through the strip in the middle of a channel.
# A net crosses it where one of its guides on an east-west layer spans the
# line. The capacity is the strip's tracks on that layer less the global
# router's adjustment.
proc report_cuts {file} {
  global tile_master tile_x0 tile_pitch tile_y route_adjustments
  set block [ord::get_db_block]
  set tile  [[ord::get_db] findMaster $tile_master]
  set tile_width   [microns [$tile getWidth]]
  set strip_bottom [expr {$tile_y + [microns [$tile getHeight]]}]
  set strip_top    [microns [[$block getCoreArea] yMax]]
  set layers {M2 M4 M6}

  set capacity {}
  foreach layer $layers {
    set pitch [microns [[[ord::get_db_tech] findLayer $layer] getPitchY]]
    set adjustment [dict get $route_adjustments $layer]
    dict set capacity $layer [expr {int(($strip_top - $strip_bottom) / $pitch * (1 - $adjustment))}]
  }

  set cuts {}
  for {set k 0} {$k < 7} {incr k} {
    lappend cuts [expr {$tile_x0 + $k * $tile_pitch + $tile_width + ($tile_pitch - $tile_width) / 2}]
  }

  set crossing {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set seen {}
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if {$layer ni $layers} continue
      set box [$guide getBox]
      if {[microns [$box yMax]] < $strip_bottom} continue
      foreach x $cuts {
        if {[microns [$box xMin]] < $x && [microns [$box xMax]] > $x && ![dict exists $seen $x,$layer]} {
          dict set seen $x,$layer 1
          dict incr crossing $x,$layer
        }
      }
    }
  }
  if {![dict size $crossing]} {
    stage_fail "no routing guide crosses the strip's cuts"
  }

  set out [open $file w]
  puts $out [format "%-10s %-6s %8s %9s %6s" "cut x um" layer nets capacity use]
  foreach x $cuts {
    set total 0
    set total_capacity 0
    foreach layer $layers {
      set nets [expr {[dict exists $crossing $x,$layer] ? [dict get $crossing $x,$layer] : 0}]
      set layer_capacity [dict get $capacity $layer]
      incr total $nets
      incr total_capacity $layer_capacity
      puts $out [format "%-10.1f %-6s %8d %9d %5.0f%%" $x $layer $nets $layer_capacity [expr {100.0 * $nets / $layer_capacity}]]
    }
    puts $out [format "%-10.1f %-6s %8d %9d %5.0f%%" $x all $total $total_capacity [expr {100.0 * $total / $total_capacity}]]
  }
  close $out
}
