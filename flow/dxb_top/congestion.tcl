# ============================================================================
# congestion.tcl : dxb_top first global route of the placed strip
# ============================================================================

source $::env(BLOCK_DIR)/session.tcl
source $block_dir/cuts.tcl

read_db $out_dir/3_place.odb

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Only the router's first pass is run, which takes under a minute and shows
# where demand exceeds the tracks. Its rip-up passes had not ended after 75
# minutes on a placement that overflowed by twice the tracks.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations 0 -verbose \
  -congestion_report_file $out_dir/reports/4_congestion.rpt

# ----------------------------------------------------------------------------
# Cuts between columns
# ----------------------------------------------------------------------------
report_cuts $out_dir/reports/4_cuts.txt
