# ============================================================================
# grid_trial.tcl : relative static drop of a grid variant
# ============================================================================

# A trial outside the flow, to compare power grid variants before a run.
# It reads a placed or routed database, builds its grid again from pdn.tcl
# with the settings of GRID_SETTINGS (pairs of a name that pdn.tcl sets and
# its value; none keeps the grid as built), and solves VDD and VSS from the
# bump points of bump_pads.txt. Cells take the timer's power at a uniform
# activity (GRID_ACTIVITY, default 0.2) and every tile a fixed power
# (GRID_TILE_MW, default 15.2). Power and sources are the same for every
# variant, so the figures compare variants with each other. They are not
# sign-off's figures, whose power comes from the virus workload.
#
#   BLOCK_DIR=flow/dxb_top OUT_DIR=DIR THREADS=1 TILE_VIEWS=build/dxb_tile/views \
#   GRID_DB=build/dxb_top/3_place.odb GRID_SETTINGS="m5_pitch 6.0" \
#   openroad -exit -no_init -no_splash flow/dxb_top/grid_trial.tcl

source $::env(BLOCK_DIR)/session.tcl
read_db $::env(GRID_DB)

# The placement's repair buffers get their supply pins only at the scan
# stage, and the solver leaves out unconnected cells
global_connect
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
read_sdc $sdc_func
timing_setup

# The names that pdn.tcl reads from the floorplan stage
set tile         [[ord::get_db] findMaster $tile_master]
set tile_width   [microns [$tile getWidth]]
set tile_height  [microns [$tile getHeight]]
set channel      [expr {$tile_pitch - $tile_width}]
set strip_bottom [expr {$tile_y + $tile_height}]
set die_height   [microns [[$block getDieArea] yMax]]
set strip_top    [expr {$die_height - $core_margin}]

# ----------------------------------------------------------------------------
# Grid variant
# ----------------------------------------------------------------------------
set pads_file [file dirname $::env(GRID_DB)]/bump_pads.txt
if {[info exists ::env(GRID_SETTINGS)]} {
  set stream [open $block_dir/pdn.tcl]
  set script [read $stream]
  close $stream
  foreach {name value} $::env(GRID_SETTINGS) {
    if {![regsub -line "^set $name +\[^ \]+" $script "set $name $value" script]} {
      stage_fail "pdn.tcl sets no $name"
    }
  }
  pdngen -ripup
  pdngen -reset
  eval $script
  set pads_file $out_dir/bump_pads.txt
}
if {![file exists $pads_file]} {
  stage_fail "$pads_file is missing"
}

# ----------------------------------------------------------------------------
# Resistance and power
# ----------------------------------------------------------------------------

# The kit's technology gives M8 and M9 no resistance (PSM-0021), so they
# take the extraction rules' figures
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set activity [expr {[info exists ::env(GRID_ACTIVITY)] ? $::env(GRID_ACTIVITY) : 0.2}]
set tile_mw  [expr {[info exists ::env(GRID_TILE_MW)] ? $::env(GRID_TILE_MW) : 15.2}]
set_power_activity -global -activity $activity
report_power -corner slow
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$tile_mw * 1e-3}] -corner slow
  }
}

# ----------------------------------------------------------------------------
# Drop from the bumps
# ----------------------------------------------------------------------------

# The bump points of each net become its only pin, 2 um squares on M9
foreach {net volts} {VDD 0.7 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts -corner slow
  set supply [$block findNet $net]
  foreach port [$supply getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$supply getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $supply grid_trial_$net]
  }
  set pin [odb::dbBPin_create $port]
  set stream [open $pads_file]
  gets $stream
  set points 0
  while {[gets $stream line] >= 0} {
    lassign $line name layer x y
    if {$name ne $net} continue
    odb::dbBox_create $pin [$tech findLayer $layer] [dbu [expr {$x - 1}]] [dbu [expr {$y - 1}]] \
      [dbu [expr {$x + 1}]] [dbu [expr {$y + 1}]]
    incr points
  }
  close $stream
  if {$points == 0} {
    stage_fail "no $net bump point in $pads_file"
  }
  $pin setPlacementStatus FIRM
  analyze_power_grid -net $net -corner slow -voltage_file $out_dir/grid_trial_$net.csv
}
