# ============================================================================
# shift_hold.tcl : dxb_top hold repair in shift mode, after the clock tree
# ============================================================================

# In shift mode the APB registers take the core clock through the APB clock
# mux, about 100 ps behind the core registers beside them. The chains that
# pass between the two, and the functional inputs that the shift mode times
# against the scan clock, then miss hold: run 23 signed off with 77 shift
# hold misses at SS, worst -92.5 ps, while the clock tree stage had repaired
# hold in the functional mode only, where the two clocks are asynchronous.
# One session cannot hold two modes' constraints, so this stage reads the
# shift mode's alone and repairs hold in it.

source $::env(BLOCK_DIR)/session.tcl
source flow/lib/tree_report.tcl

step read
read_db $out_dir/4_cts_func.odb
timing_setup
read_sdc_checked $sdc_shift
set_propagated_clock [all_clocks]
estimate_parasitics -placement

step repair_hold
foreach corner {slow fast} {
  puts [format "shift hold before repair: %.1f ps at %s" [worst_slack_ps min $corner] $corner]
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "shift hold after repair: %.1f ps at %s" [worst_slack_ps min $corner] $corner]
}

step report
write_db $out_dir/4_cts.odb
step done
