# ============================================================================
# grt.tcl : global routing stage with timing repair
# ============================================================================

source flow/lib/common.tcl
source flow/lib/floorplan_util.tcl
source flow/lib/report.tcl
source flow/lib/tree_report.tcl

step read
read_db $out_dir/4_cts.odb
timing_setup
read_sdc_after_tree $sdc_func

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
step global_route
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Without -allow_congestion the router stops the stage on any overflow
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $out_dir/reports/5_1_congestion.rpt
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Repair on global route parasitics
# ----------------------------------------------------------------------------

# A second round catches the nets that the first round's reroute lengthened,
# such as a small driver left with a detour and a slow slew
step repair_timing
foreach round {1 2} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental -verbose \
    -congestion_report_file $out_dir/reports/5_1_congestion_repair_$round.rpt
  estimate_parasitics -global_routing
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------
step report
report_stage 5_1_grt
report_clock_tree 5_1_grt
write_db $out_dir/5_1_grt.odb
step done
