# ============================================================================
# floorplan_util.tcl : floorplan helpers found by query
# ============================================================================

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# ----------------------------------------------------------------------------
# Cell area
# ----------------------------------------------------------------------------

# The netlist is flat, so an instance path is one escaped name
# (u_fq\/entry...); the backslashes are dropped for matching.
proc inst_path {inst} {
  string map {\\ {}} [$inst getName]
}

# Logic cells: every core cell apart from taps, fill and decap
proc is_logic_cell {master} {
  set type [$master getType]
  expr {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER}}
}

# Standard cell area in um2, taps and fill left out; with a pattern, only the
# instances whose names match it
proc cell_area {{pattern *}} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![is_logic_cell $master]} continue
    if {![string match $pattern [inst_path $inst]]} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Ports that match the patterns go on one edge between two offsets in um,
# measured from the south or west end of that edge.
proc pins_on_edge {edge from to patterns} {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} {
      stage_fail "pin pattern $pattern matches no port"
    }
    foreach port $ports {
      lappend names [get_full_name $port]
    }
  }
  set_io_pin_constraint -pin_names $names -region $edge:$from-$to
  return [llength $names]
}

# ----------------------------------------------------------------------------
# Unit regions
# ----------------------------------------------------------------------------

# A unit's logic cells are found by their instance path and held in a box
# given in um. A cell already held by an earlier region stays there, so a
# last region with the pattern * takes every cell that is left.
proc unit_region {name pattern llx lly urx ury} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [dbu $llx] [dbu $lly] [dbu $urx] [dbu $ury]
  set group [odb::dbGroup_create $region $name]
  set count 0
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic_cell $master] || [$inst getGroup] ne "NULL"} continue
    if {[string match $pattern [inst_path $inst]]} {
      $group addInst $inst
      incr count
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  if {!$count} {
    stage_fail "region $name: no instance matches $pattern"
  }
  set fill [expr {$area / (($urx - $llx) * ($ury - $lly))}]
  puts [format "region %-8s %6d cells %8.1f um2  %4.1f%% of its box" $name $count $area [expr {100 * $fill}]]
  return $count
}

# Fences hold the units during global placement only. Repair buffers join no
# group, and legalization would push those made inside a fence out of it.
proc release_unit_regions {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

# Every supply pin of every instance must sit on a supply net of its kind
proc check_supply_connections {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    stage_fail "[llength $open] supply pins unconnected, first: [lrange $open 0 4]"
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc report_floorplan {file} {
  set block [ord::get_db_block]
  set die  [$block getDieArea]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set area [cell_area]
  set tap_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set out [open $file w]
  puts $out [format "%-20s %8.3f x %8.3f um" die [microns [$die dx]] [microns [$die dy]]]
  puts $out [format "%-20s %8.3f x %8.3f um" core [microns [$core dx]] [microns [$core dy]]]
  puts $out [format "%-20s %10.1f um2" "cell area" $area]
  puts $out [format "%-20s %10.1f um2" "tap area" $tap_area]
  puts $out [format "%-20s %10.1f %%" utilization [expr {100 * ($area + $tap_area) / $core_area}]]
  puts $out [format "%-20s %10.1f %%" "projected final" \
    [expr {100 * ($area * $::util_growth + $tap_area) / $core_area}]]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      puts $out [format "%-20s %8.3f %8.3f %8.3f %8.3f" "region [$region getName]" \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  close $out
}
