# ============================================================================
# check_floorplan.tcl : placed block against floorplan and scan targets
# ============================================================================

set block_dir $::env(BLOCK_DIR)
set out_dir   $::env(OUT_DIR)
set stage     [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
source flow/lib/platform.tcl
source $block_dir/setup.tcl

set failures 0
set results {}

proc result {name ok detail} {
  global failures results
  if {!$ok} {
    incr failures
  }
  lappend results [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
}

proc finish {} {
  global failures results
  foreach line $results {
    puts $line
  }
  if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
  }
  puts "check_floorplan: all passed"
  exit 0
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc inst_path {inst} {
  string map {\\ {}} [$inst getName]
}

proc is_logic_cell {master} {
  set type [$master getType]
  expr {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER}}
}

# Routing layers by number, M1 = 1
proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    return 99
  }
  return $number
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
result "target utilization" [expr {abs($final_util - 0.62) < 1e-6}] "final_util $final_util"
result "routing layers" [expr {[layer_number $min_route_layer] >= 1 && [layer_number $max_route_layer] == 6}] \
  "$min_route_layer to $max_route_layer"
result "pin layers" [expr {[layer_number $pin_hor_layer] <= 6 && [layer_number $pin_ver_layer] <= 6}] \
  "$pin_hor_layer $pin_ver_layer"
result "supply pin layer" [expr {$supply_pin_layer eq "M6"}] $supply_pin_layer
result "chain setting" [expr {$scan_chains == 2}] "$scan_chains chains"

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------
foreach file [list $out_dir/2_floorplan.odb $out_dir/$stage.odb] {
  if {![file exists $file]} {
    result database 0 "$file is missing"
    finish
  }
}

read_lef $tech_lef
foreach lef [cell_lefs $vt_list] {
  read_lef $lef
}
read_db $out_dir/$stage.odb

# Unit regions come from the floorplan database, since placement releases
# them after global placement.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $out_dir/2_floorplan.odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set units_per_micron [$floorplan_block getDbUnitsPerMicron]
set regions {}
foreach region [$floorplan_block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set members {}
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      lappend members [$inst getName]
    }
  }
  dict set regions [$region getName] box [lmap value \
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $units_per_micron}}]
  dict set regions [$region getName] members $members
}

set block [ord::get_db_block]
set die  [$block getDieArea]
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Placement starts at the final target less the growth still to come; the
# routed block must reach the target itself.
set tolerance 0.02
set area 0
set counts {R 0 L 0 SL 0}
set logic 0
set plain {}
set slvt_flops {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width  [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  if {[is_logic_cell $master] || [$master getType] eq "CORE_WELLTAP"} {
    set area [expr {$area + $width * $height}]
  }
  if {![is_logic_cell $master]} continue
  incr logic
  set name [$master getName]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    dict incr counts $vt
  }
  if {[$master isSequential]} {
    if {[string match SDF* $name]} {
      lappend scan_flops $inst
    } elseif {![string match ICG* $name]} {
      lappend plain "[inst_path $inst] ($name)"
    }
    if {[string match *_SL $name]} {
      lappend slvt_flops [inst_path $inst]
    }
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set util [expr {$area / $core_area}]
if {$stage eq "3_place"} {
  set low [expr {$final_util / $util_growth - $tolerance}]
} else {
  set low [expr {$final_util - $tolerance}]
}
set high [expr {$final_util + $tolerance}]
result utilization [expr {$util >= $low && $util <= $high}] \
  [format "%.1f%% within %.1f%% to %.1f%%" [expr {100 * $util}] [expr {100 * $low}] [expr {100 * $high}]]

set slvt [expr {double([dict get $counts SL]) / $logic}]
result "slvt share" [expr {$slvt < $max_slvt_share}] \
  [format "%.1f%% of %d cells, limit %.0f%%" [expr {100 * $slvt}] $logic [expr {100 * $max_slvt_share}]]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No cell outside the core, and every unit inside its own region
set outside 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
result "core margin" [expr {$outside == 0}] "$outside cells outside the core"

if {![dict size $regions]} {
  result "unit regions" 0 "the floorplan has no unit regions"
}
dict for {name region} $regions {
  lassign [dict get $region box] llx lly urx ury
  set members 0
  set inside 0
  foreach inst_name [dict get $region members] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    incr members
    lassign [$inst getLocation] x y
    set x [microns $x]
    set y [microns $y]
    if {$x >= $llx - 1 && $x <= $urx + 1 && $y >= $lly - 1 && $y <= $ury + 1} {
      incr inside
    }
  }
  set share [expr {$members ? double($inside) / $members : 0}]
  result "region $name" [expr {$members && $share >= 0.95}] \
    [format "%d of %d cells inside" $inside $members]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set wrong {}
set unassigned {}
set high_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set edge ""
  dict for {side patterns} $pin_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $side
      }
    }
  }
  if {$edge eq ""} {
    lappend unassigned $name
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[layer_number [[$box getTechLayer] getName]] > 6} {
        lappend high_layer $name
      }
      set on_edge [dict get [list \
        bottom [expr {[$box yMin] <= [$die yMin]}] \
        top    [expr {[$box yMax] >= [$die yMax]}] \
        left   [expr {[$box xMin] <= [$die xMin]}] \
        right  [expr {[$box xMax] >= [$die xMax]}]] $edge]
      if {!$on_edge} {
        lappend wrong "$name ($edge)"
      }
    }
  }
}
result "pin sides" [expr {![llength $wrong] && ![llength $unassigned]}] \
  "[llength $wrong] off their edge [lrange $wrong 0 3], [llength $unassigned] without a side [lrange $unassigned 0 3]"
result "pin layers placed" [expr {![llength $high_layer]}] "[llength $high_layer] above M6"

# ----------------------------------------------------------------------------
# Supply grid
# ----------------------------------------------------------------------------
set top_layer 0
set pin_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        set top_layer [expr {max($top_layer, [layer_number [$layer getName]])}]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
result "grid layers" [expr {$top_layer == 6}] "top supply layer M$top_layer"
result "supply pins" [expr {[dict keys $pin_layers] eq {M6}}] "on [dict keys $pin_layers]"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
result "scan flops" [expr {[llength $scan_flops] > 0 && ![llength $plain]}] \
  "[llength $scan_flops] scan flops, [llength $plain] plain [lrange $plain 0 3]"
result "flop flavour" [expr {![llength $slvt_flops]}] "[llength $slvt_flops] SLVT flops"

# Follow a net through buffers and inverters to the scan input or port it reaches
proc chain_next {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

set stitched 0
set complete 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "${scan_in}\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    result "chain $chain" 0 "no scan input"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set end ""
  while {1} {
    set next [chain_next $net]
    set flops [lsearch -all -inline -index 0 $next flop]
    set ports [lsearch -all -inline -index 0 $next port]
    if {[llength $flops] == 1} {
      set inst [lindex $flops 0 1]
      incr length
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL" || $length > [llength $scan_flops]} break
      continue
    }
    set end [lindex $ports 0 1]
    break
  }
  set ok [expr {$end eq "${scan_out}\[$chain\]" && $length > 0}]
  result "chain $chain" $ok "$length flops from ${scan_in}\[$chain\] to [expr {$end eq "" ? "no port" : $end}]"
  incr stitched $length
  incr complete $ok
}
result "chains" [expr {$complete == $scan_chains && $stitched == [llength $scan_flops]}] \
  "$complete of $scan_chains complete, $stitched of [llength $scan_flops] flops"

finish
