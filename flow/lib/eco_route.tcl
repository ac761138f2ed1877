# ============================================================================
# eco_route.tcl : buffer repair on the routed database, routed incrementally
# ============================================================================

# The flavour ECO (eco.tcl) can neither add a hold buffer nor split a net
# that misses slew. This stage does both on the database after the flavour
# swaps, and routes only what changed:
#   1. the extracted parasitics of the routed database are read at both
#      corners, and the incremental global route is opened;
#   2. slew and capacitance are repaired (with test_mode's case lifted, as in
#      global route), then hold in the functional mode;
#   3. every cell that was there before is locked while the new and resized
#      cells are legalised, so nothing else moves;
#   4. the wires of every net on a new, resized or moved cell are destroyed,
#      the incremental global route is closed, and the detailed router routes
#      those nets and repairs what they disturb.
# With nothing to repair, the database passes through unchanged.
#
# A trial, outside the chain to the final stage. On run 23's database (with
# the views of tile run 25) it inserted 240 slew and 444 hold buffers and
# destroyed the wires of 641 nets; global route took 1.4 s, but the
# detailed router's track assignment took every net, it reported DRT-1231
# (no access point) on the scan-enable pin of a register that no change
# touched, and its first pass had done 20% after 22 minutes on 4 threads
# when it was stopped. On run 32's database (run 33, with the views of tile
# run 31) it inserted 126 hold buffers (hold -8.3 to +5.0 ps at FF), left
# the 9 slew misses, destroyed the wires of 123 nets, and the detailed
# router stopped with DRT-1231 on the scan input of a register, about 35
# minutes in, on 4 and on 7 threads, with and without the padding below.
# With three sites of padding (run 35, 14 threads) it stopped there again,
# 13 minutes into the detailed route: that register (98.982, 135.81 um)
# has no new cell within 3 um, and its scan input's net (_02266_) was not
# touched and kept its wires, so the router misses an access point on a
# pin that the repair did not change. On run 34's database (run 37, 6
# threads, one site of padding) it inserted 82 hold buffers (hold -8.7 to
# +5.0 ps), and the first pass of the detailed route ended after 62
# minutes with 1,533 violations. Again on 14 threads (run 38), the second
# pass stopped on DRT-1231 on a scan input; with that net's wires
# destroyed, the second attempt ended passes with 3,013 and 2,903
# violations and stopped in its third on two more pins (a scan input and
# a scan enable); the third attempt had 3,446 violations at 30% of its
# first pass when it was stopped, 2 hours 17 minutes in. The stage stays
# outside the chain. Run 40 tries ECO_REROUTE=all with ECO_HOLD_MARGIN=12
# (below).

if {[file exists $::env(BLOCK_DIR)/session.tcl]} {
  source $::env(BLOCK_DIR)/session.tcl
} else {
  source flow/lib/common.tcl
  source flow/lib/floorplan_util.tcl
  source flow/lib/report.tcl
}
source flow/lib/tree_report.tcl
source flow/lib/eco_util.tcl

set in_db   [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "$out_dir/5_2_eco.odb"}]
set in_spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$out_dir/5_2_eco_before.spef"}]
set out_db  [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "$out_dir/5_3_eco_route.odb"}]

step read
read_db $in_db
timing_setup
read_sdc_after_tree $sdc_func
set block [ord::get_db_block]

# The flavour swaps keep every wire, so the routed database's extraction
# still holds for it
step parasitics
eco_read_parasitics $in_spef $sdc_func
eco_report "before buffer repair"

proc eco_route_needed {margin} {
  set hold [expr {min([worst_slack_ps min slow], [worst_slack_ps min fast])}]
  set slew [llength [slew_violators slow]]
  puts [format "eco route: hold %.1f ps, %d slew violations" $hold $slew]
  expr {$hold < $margin || $slew > 0}
}

if {![eco_route_needed 0]} {
  step report
  file copy -force $in_db $out_db
  puts "eco route: nothing to repair, database passed through"
  step done
  exit
}

# ----------------------------------------------------------------------------
# Repair with the incremental global route open
# ----------------------------------------------------------------------------
step global_route_start
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
if {[info exists route_adjustments]} {
  dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -start_incremental

set before [eco_snapshot $block]
set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getId] 1
}

step repair_design
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
read_sdc_after_tree $sdc_func
eco_report "after slew repair"

# ECO_HOLD_MARGIN (ps) raises the margin above the stage's, to leave room
# for what a detailed route of every net changes (ECO_REROUTE below)
set eco_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : $hold_margin}]
step repair_hold
repair_timing -hold -hold_margin $eco_hold_margin
eco_report "after hold repair"

# ----------------------------------------------------------------------------
# Legalise the new and resized cells only
# ----------------------------------------------------------------------------
step legalise
set changed [dict create]
set locked {}
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {![dict exists $old_insts $id]} {
    dict set changed $id $inst
    continue
  }
  lassign [dict get $before $id] master location
  if {[[$inst getMaster] getName] ne $master} {
    dict set changed $id $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# The new cells keep a site clear on each side, so that they take no
# access point from the pins of the locked cells beside them
set new_names {}
dict for {id inst} $changed {
  if {![dict exists $old_insts $id]} {
    lappend new_names [$inst getName]
  }
}
set padding [expr {[info exists ::env(ECO_PADDING)] ? $::env(ECO_PADDING) : 3}]
if {[llength $new_names]} {
  set_placement_padding -instances [get_cells $new_names] -left $padding -right $padding
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Cells that the legaliser moved all the same
set moved 0
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {![dict exists $before $id]} continue
  lassign [dict get $before $id] master location
  if {[$inst getLocation] ne $location && ![dict exists $changed $id]} {
    dict set changed $id $inst
    incr moved
  }
}
puts [format "eco route: %d new or resized cells, %d other cells moved" \
  [expr {[dict size $changed] - $moved}] $moved]

# ----------------------------------------------------------------------------
# Route the touched nets
# ----------------------------------------------------------------------------
step global_route_end
set touched [dict create]
dict for {id inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getId] $net
  }
}
set destroyed 0
dict for {id net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco route: wires of $destroyed of [dict size $touched] touched nets destroyed"
global_route -end_incremental -verbose
# ECO_REROUTE=all: the wires of every signal net but the clock nets are
# destroyed and the detailed router routes them again from their kept
# guides; the clock nets keep their wires, so that the tree's arrivals
# stay as the repair saw them. On run 34's database the incremental
# detailed route met DRT-1231 on untouched pins in each of three attempts
# (run 38); a full detailed route of that database had converged (run
# 34, 3 hours 15 minutes on 14 threads).
if {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) eq "all"} {
  set cleared 0
  set kept 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK"} {
      incr kept
      continue
    }
    odb::dbWire_destroy $wire
    incr cleared
  }
  puts "eco route: wires of $cleared signal nets destroyed, $kept clock nets kept"
  if {$kept == 0} {
    stage_fail "no net is marked as a clock, so the tree's wires would be routed again too"
  }
}
# The database ahead of the detailed route, to look into its failures
write_db [file rootname $out_db]_placed.odb

# The router can stop with DRT-1231, a pin without an access point, on run
# 32's database on the scan input of a register beside a new buffer. That
# pin's net loses its wires too, and the route runs again, three times at
# most.
step detailed_route
# A trial (ECO_PIN_ACCESS=separate): the access points are found by
# pin_access and stored in the database, and the router reads them
# instead of finding its own
set eco_route_options {}
if {[info exists ::env(ECO_PIN_ACCESS)] && $::env(ECO_PIN_ACCESS) eq "separate"} {
  pin_access
  set eco_route_options [list -no_pin_access]
}
set attempt 0
while 1 {
  utl::teeStringBegin
  set failed [catch {
    detailed_route {*}$eco_route_options \
      -output_drc $out_dir/reports/5_3_eco_route_drc.rpt -drc_report_iter_step 10 -verbose 1
  } message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins {}
  # The router prints the database's names, escapes and all; the pin's
  # name follows the last unescaped divider
  foreach {line name} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    lappend pins $name
  }
  if {[incr attempt] > 3 || [llength $pins] == 0} {
    write_db [file rootname $out_db]_failed.odb
    stage_fail "detailed route stopped: $message"
  }
  foreach name $pins {
    regexp -indices {.*[^\\](/)} $name -> divider
    set split [lindex $divider 0]
    set inst_name [string range $name 0 [expr {$split - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      stage_fail "detailed route stopped on pin $name, whose cell is not in the database"
    }
    set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco route: DRT-1231 on $name, wires of net [$net getName] destroyed, attempt [expr {$attempt + 1}]"
  }
}
set violations [detailed_route_num_drvs]
if {$violations} {
  write_db [file rootname $out_db]_failed.odb
  stage_fail "$violations routing violations left, see $out_dir/reports/5_3_eco_route_drc.rpt"
}

step report
write_db $out_db
step done
