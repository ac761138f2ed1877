# ============================================================================
# grid_route_trial.tcl : first global route of the placed top with a grid variant
# ============================================================================

# A trial outside the flow, beside grid_trial.tcl: it reads a placed
# database, builds its grid again from pdn.tcl with the settings of
# GRID_SETTINGS (as grid_trial.tcl does), reports the supply metal's share
# of the crossbar strip on M5 to M7, and runs the global route with the
# flow's layers and adjustments. GRID_ITERATIONS (default 0) sets the
# congestion iterations; with more than 0 the pin access runs first.
#
#   BLOCK_DIR=flow/dxb_top OUT_DIR=DIR THREADS=3 TILE_VIEWS=build/dxb_tile/views \
#   GRID_DB=build/dxb_top/3_place.odb GRID_SETTINGS="m6_pitch 5.4" GRID_ITERATIONS=30 \
#   openroad -exit -no_init -no_splash -threads 3 flow/dxb_top/grid_route_trial.tcl

source $::env(BLOCK_DIR)/session.tcl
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

# Track share of the supply wires by layer inside the crossbar strip
foreach layer_name {M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  set area 0.0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        set x0 [expr {max([microns [$box xMin]], $core_margin)}]
        set x1 [expr {min([microns [$box xMax]], $die_width - $core_margin)}]
        set y0 [expr {max([microns [$box yMin]], $strip_bottom)}]
        set y1 [expr {min([microns [$box yMax]], $strip_top)}]
        if {$x1 > $x0 && $y1 > $y0} {
          set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
        }
      }
    }
  }
  set strip_area [expr {($die_width - 2 * $core_margin) * ($strip_top - $strip_bottom)}]
  puts [format "supply metal %s in the strip: %.2f%% of its area" $layer_name [expr {100.0 * $area / $strip_area}]]
}

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set iterations [expr {[info exists ::env(GRID_ITERATIONS)] ? $::env(GRID_ITERATIONS) : 0}]
if {$iterations > 0} {
  pin_access
}
global_route -allow_congestion -congestion_iterations $iterations -verbose \
  -congestion_report_file $out_dir/congestion.rpt
