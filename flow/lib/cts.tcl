# ============================================================================
# cts.tcl : clock tree stage with timing and hold repair
# ============================================================================

source flow/lib/common.tcl
source flow/lib/floorplan_util.tcl
source flow/lib/report.tcl
source flow/lib/tree_report.tcl
source flow/lib/tree_repair.tcl

step read
read_db $out_dir/3_place.odb
read_sdc_checked $sdc_func
timing_setup
unset_case_analysis [get_ports $scan_enable]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
step clock_tree

# The platform estimates clock wires at 51 ohm/um. The tree routes on M5,
# which has 19.
set_wire_rc -clock -layer $clock_wire_layer
source $block_dir/clock.tcl

# Sinks that the tree left far from their leaf buffer
if {[info exists clock_sink_max_distance]} {
  puts [format "tree repair: worst sink %.1f um from its leaf buffer" [worst_clock_sink_distance]]
  repair_far_clock_sinks $clock_sink_max_distance
  puts [format "tree repair: worst sink %.1f um from its leaf buffer after repair" \
    [worst_clock_sink_distance]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_clock_tree 4_cts_tree

# ----------------------------------------------------------------------------
# Port budgets after the tree
# ----------------------------------------------------------------------------

read_sdc_after_tree $sdc_func
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
step repair_timing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------
step report
estimate_parasitics -placement
report_stage 4_cts
report_clock_tree 4_cts
write_db $out_dir/4_cts.odb
step done
