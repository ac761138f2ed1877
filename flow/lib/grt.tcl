# ============================================================================
# grt.tcl : global routing stage with timing repair
# ============================================================================

source flow/lib/common.tcl
source flow/lib/floorplan_util.tcl
source flow/lib/report.tcl
source flow/lib/tree_report.tcl

# Hold buffers of the resizer, counted by their names
proc count_hold_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
    }
  }
  return $count
}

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

# ----------------------------------------------------------------------------
# Input hold beyond the budget
# ----------------------------------------------------------------------------

# A block's port_hold.tcl names inputs whose hold is repaired against a
# budget tighter than the SDC's, for a margin that the block's own timing
# does not see (the reason stands in that file). Their minimum input delay
# is lowered by the margin for one more hold repair, and the SDC is read
# again after it. That repair has no margin of its own, so that it takes
# only the named inputs' paths (their margin is in the file's figure) and
# not the paths that the rounds above left between 0 and 5 ps.
if {[file exists $block_dir/port_hold.tcl]} {
  step port_hold
  source $block_dir/port_hold.tcl
  global_route -start_incremental
  set before [count_hold_buffers]
  foreach {ports margin} $port_hold_margins {
    set_input_delay {*}[at_mean_arrival $port_hold_clock] -min [expr {-$margin}] [get_ports $ports]
  }
  puts [format "port hold: hold %.1f ps at FF against the tightened budgets" [worst_slack_ps min fast]]
  repair_timing -hold -hold_margin 0
  detailed_placement
  global_route -end_incremental -verbose \
    -congestion_report_file $out_dir/reports/5_1_congestion_port_hold.rpt
  estimate_parasitics -global_routing
  puts [format "port hold: %d buffers, hold %.1f ps at FF against the tightened budgets" \
    [expr {[count_hold_buffers] - $before}] [worst_slack_ps min fast]]
  read_sdc_after_tree $sdc_func
  puts [format "port hold: setup %.1f ps at SS, hold %.1f ps at FF against the SDC" \
    [worst_slack_ps max slow] [worst_slack_ps min fast]]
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
