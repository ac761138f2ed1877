# ============================================================================
# clock_route_trial.tcl : clock latency after a first global route, by grid
# ============================================================================

# A trial outside the flow, beside grid_route_trial.tcl. It reads a clock
# tree database (4_cts.odb), builds the grid again from pdn.tcl with the
# settings of GRID_SETTINGS when given (as grid_trial.tcl does; an empty
# value builds it as pdn.tcl stands), writes the clock reports of the
# flow on placement parasitics (reports/placement_*), runs the flow's
# global route without any repair, and writes them again on the global
# route's parasitics (reports/grt_*), with the worst setup and hold slack
# of each corner (lines starting STATE).
#
#   BLOCK_DIR=flow/dxb_top OUT_DIR=DIR THREADS=7 TILE_VIEWS=build/dxb_tile/views \
#   GRID_DB=build/dxb_top/4_cts.odb GRID_SETTINGS="m5_pitch 12.0" \
#   openroad -exit -no_init -no_splash -threads 7 flow/dxb_top/clock_route_trial.tcl
#
# MIN_CLOCK_LAYER (for example M6) moves the clock's lowest routing layer.

source $::env(BLOCK_DIR)/session.tcl
source flow/lib/tree_report.tcl
source $block_dir/clock_report.tcl
source $block_dir/func_repair.tcl
read_db $::env(GRID_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set tile         [[ord::get_db] findMaster $tile_master]
set tile_width   [microns [$tile getWidth]]
set tile_height  [microns [$tile getHeight]]
set channel      [expr {$tile_pitch - $tile_width}]
set strip_bottom [expr {$tile_y + $tile_height}]
set die_height   [microns [[$block getDieArea] yMax]]
set strip_top    [expr {$die_height - $core_margin}]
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
}


timing_setup
# MIN_CLOCK_LAYER moves the clock's lowest routing layer
if {[info exists ::env(MIN_CLOCK_LAYER)]} {
  set min_clock_layer $::env(MIN_CLOCK_LAYER)
}
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_sdc_after_tree $sdc_func
estimate_parasitics -placement
read_sdc_after_tree $sdc_func
report_tile_clock placement
report_clock_tree placement
pin_access
global_route -congestion_iterations 30 -verbose
estimate_parasitics -global_routing
read_sdc_after_tree $sdc_func
report_tile_clock grt
report_clock_tree grt
foreach corner {slow fast} {
  puts [format "STATE %s setup %.1f hold %.1f" $corner [worst_slack_ps max $corner] [worst_slack_ps min $corner]]
}
