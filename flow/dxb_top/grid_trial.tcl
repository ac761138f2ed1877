# ============================================================================
# grid_trial.tcl : relative static drop of a grid variant on a routed top
# ============================================================================

# A trial outside the flow, to compare power grid variants before a run.
# It reads a routed database, builds its grid again from GRID_SCRIPT (a
# copy of pdn.tcl with the variant; none keeps the grid as built), and
# solves VDD from the bump points of bump_pads.txt with the timer's power
# at the input ports' activity of 0.3. Power and sources are the same for
# every variant, so the figures compare variants with each other; they are
# not sign-off's figures, whose power comes from the virus workload.
#
#   BLOCK_DIR=flow/dxb_top OUT_DIR=DIR THREADS=1 TILE_VIEWS=build/dxb_tile/views \
#   GRID_DB=build/dxb_top/6_final.odb GRID_SCRIPT=variant.tcl \
#   openroad -exit -no_init -no_splash flow/dxb_top/grid_trial.tcl
#
# Used for run 29's grid ("Run record: top grid, trunk balance and port
# hold, run 29", section 2).

source $::env(BLOCK_DIR)/session.tcl
read_db $::env(GRID_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
read_sdc $sdc_func

# The names that pdn.tcl reads from the floorplan stage
set tile         [[ord::get_db] findMaster $tile_master]
set tile_width   [microns [$tile getWidth]]
set tile_height  [microns [$tile getHeight]]
set channel      [expr {$tile_pitch - $tile_width}]
set strip_bottom [expr {$tile_y + $tile_height}]
set die_height   [microns [[$block getDieArea] yMax]]
set strip_top    [expr {$die_height - $core_margin}]
set pads_file    [file dirname $::env(GRID_DB)]/bump_pads.txt
if {![file exists $pads_file]} {
  stage_fail "$pads_file is missing"
}

if {[info exists ::env(GRID_SCRIPT)]} {
  pdngen -ripup
  pdngen -reset
  source $::env(GRID_SCRIPT)
}

# Sheet and cut resistances by layer (ohm a square, ohm a cut); the kit's
# technology gives none for M8 and M9
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401
                      M9 0.401 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
set_power_activity -input -activity 0.3
set_propagated_clock [all_clocks]
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# The bump points of VDD become the net's only pin, 2 um squares on M9
set net [$block findNet VDD]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net grid_trial_source]
}
set pin [odb::dbBPin_create $port]
set stream [open $pads_file]
gets $stream
set points 0
while {[gets $stream line] >= 0} {
  lassign $line name layer x y
  if {$name ne "VDD"} continue
  odb::dbBox_create $pin [$tech findLayer $layer] [dbu [expr {$x - 1}]] [dbu [expr {$y - 1}]] \
    [dbu [expr {$x + 1}]] [dbu [expr {$y + 1}]]
  incr points
}
close $stream
if {$points == 0} {
  stage_fail "no VDD bump point in $pads_file"
}
$pin setPlacementStatus FIRM
analyze_power_grid -net VDD -voltage_file $out_dir/grid_trial_VDD.csv
