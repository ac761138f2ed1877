# ============================================================================
# route.tcl : dxb_top detailed route
# ============================================================================

source $::env(BLOCK_DIR)/session.tcl

step read
read_db $out_dir/5_1_grt.odb
timing_setup

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
step detailed_route
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
detailed_route \
  -output_drc $out_dir/reports/5_route_drc.rpt -drc_report_iter_step 10 -verbose 1

set violations [detailed_route_num_drvs]
if {$violations} {
  write_db $out_dir/5_route_failed.odb
  stage_fail "$violations routing violations left, see $out_dir/reports/5_route_drc.rpt"
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
step report
write_db $out_dir/5_route.odb
step done
