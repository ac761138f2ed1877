# ============================================================================
# grt.tcl : dxb_top global route, cuts and repair
# ============================================================================

source $::env(BLOCK_DIR)/session.tcl
source flow/lib/tree_report.tcl
source $block_dir/clock_report.tcl
source $block_dir/cuts.tcl
source $block_dir/port_balance.tcl
source $block_dir/func_repair.tcl

step read
read_db $out_dir/4_cts.odb
timing_setup
read_sdc_after_tree $sdc_func

# ----------------------------------------------------------------------------
# Tile feed buffers
# ----------------------------------------------------------------------------
step tile_feeds
source $block_dir/tile_feeds.tcl
estimate_parasitics -placement

# The SDC picks its reference register from the clock arrivals that it
# sees when read, so it is read again once the parasitics are in place
read_sdc_after_tree $sdc_func

# ----------------------------------------------------------------------------
# Long wires
# ----------------------------------------------------------------------------

# Wires over grt_max_wire_length get repeaters here, on placement
# parasitics, before the first global route. On global route parasitics
# (a first try of run 34) every repeater routed its nets again, and the
# repair had not ended after 40 minutes.
step long_wires
unset_case_analysis [get_ports test_mode]
repair_design -max_wire_length $grt_max_wire_length
read_sdc_after_tree $sdc_func
detailed_placement
estimate_parasitics -placement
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
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $out_dir/reports/5_1_congestion.rpt
report_cuts $out_dir/reports/5_1_cuts.txt
estimate_parasitics -global_routing
read_sdc_after_tree $sdc_func

# The trunk's early taps and tiles get delay on this route's parasitics
# before the repair sees the clock (trunk_balance.tcl), and once more after
# the route that follows the repair
step trunk_balance_first
source $block_dir/trunk_balance.tcl
balance_trunk $out_dir/reports/5_1_grt_trunk_balance_first.txt $trunk_balance_buffer \
  $trunk_balance_step $trunk_balance_rounds_first first_
read_sdc_after_tree $sdc_func

# ----------------------------------------------------------------------------
# Repair on global route parasitics
# ----------------------------------------------------------------------------

step repair_timing

# The incremental router stopped this stage with GRT-0229 (an edge usage of
# 65535 after repair). The routed database is kept first, the repair works on
# the global route's parasitics, and the whole design is then routed again.
write_db $out_dir/5_1_grt_pre_repair.odb

# The resizer repairs no net that the timer holds constant, and test_mode is
# set by case analysis in both modes: its net across the strip kept 457 ps
# slew in run 23, and the nets behind it more. The case is lifted for the
# electrical repair and set again by the SDC. The margin covers the step
# from global route to extracted parasitics (wire repeaters of run 23 ended
# at up to 494 ps against 320 ps; with a margin of 20%, 23 pins of run 27
# ended at up to 575 ps, 22 of them wire repeaters and tile feed buffers).
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
repair_func_timing $setup_margin $hold_margin
# The endpoints that the hold repair left under its margin get delay
# chains of their own (endpoint_hold.tcl)
source $block_dir/endpoint_hold.tcl
repair_endpoint_hold $hold_margin $setup_margin $out_dir/reports/5_1_grt_endpoint_hold.txt
detailed_placement
optimize_mirroring

step global_route_after_repair
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $out_dir/reports/5_1_congestion_repair.rpt
report_cuts $out_dir/reports/5_1_cuts_repair.txt
estimate_parasitics -global_routing
read_func_sdc_after_tree

# The trunk's early taps and tiles get delay again on this route's
# parasitics, and the touched nets are routed again incrementally
step trunk_balance
balance_trunk $out_dir/reports/5_1_grt_trunk_balance.txt $trunk_balance_buffer \
  $trunk_balance_step $trunk_balance_rounds_second second_
read_func_sdc_after_tree
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------
step report
report_stage 5_1_grt
report_clock_tree 5_1_grt
report_tile_clock 5_1_grt
write_db $out_dir/5_1_grt.odb
step done
