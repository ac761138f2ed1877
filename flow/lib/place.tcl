# ============================================================================
# place.tcl : placement stage with scan stitching and repair
# ============================================================================

source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/floorplan_util.tcl
source flow/lib/report.tcl

step read
read_db $out_dir/2_floorplan.odb

# ----------------------------------------------------------------------------
# Constraint and supply checks
# ----------------------------------------------------------------------------
read_sdc_checked $sdc_func
timing_setup
check_supply_connections
check_supply_nets

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
estimate_parasitics -placement

step global_placement
# Timing-driven repair stays virtual, since a buffer that it kept would
# belong to no region
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0
release_unit_regions

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
step scan
stitch_scan_chains

# Scan inputs are open until the chains are stitched, so endpoints are
# checked only now
check_constraints $out_dir/reports/3_check_setup.txt

# The flow times shift paths with the functional ones, so the scan enable is
# buffered and shift paths are later repaired for hold. Sign-off holds each
# mode by case analysis.
unset_case_analysis [get_ports $scan_enable]

# ----------------------------------------------------------------------------
# Ports and electrical repair
# ----------------------------------------------------------------------------

# Parasitics are estimated only after these edits, since the estimator goes
# out of step (EST-0104) when buffer_ports follows repair_tie_fanout.
step repair_design
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
foreach {cell port} {TIELOx1_ASAP7_75t_R L TIEHIx1_ASAP7_75t_R H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 2 $library/$cell/$port
}
estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Legalization and setup repair
# ----------------------------------------------------------------------------
step repair_timing
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------
step report
estimate_parasitics -placement
report_stage 3_place
write_db $out_dir/3_place.odb
write_verilog $out_dir/3_place.v
step done
