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
estimate_parasitics -placement

# Read once the parasitics are in place, so that the port budgets stand
# behind the registers' clock arrival as in the other stages, and then
# held to the shift itself (scan_en = 1)
read_sdc_after_tree $sdc_shift
set_case_analysis 1 [get_ports $scan_enable]

# The core and slice inputs are left out of this repair. Timed from them,
# this stage's reference register for the shift mode's input budgets left
# 1,461 endpoints short of hold at the tile pins and drew 4,005 buffers onto
# the core input paths, which are setup-critical in the functional mode.
# Their hold is repaired in the functional mode, as every other stage does.
# The APB and reset inputs, with 1.8 ns and more of setup budget, and the
# chains between registers are repaired here.
set_false_path -hold -from [get_ports {core* slc*}]

# The margin is wider than the functional stages' one. Run 32's sign-off
# missed hold by 8.3 ps at FF, in both modes, on nine chain links (a scan
# flop's QN straight into the next one's SI, in the forward crossbar's
# relays) that this stage had repaired to 5 ps: the later stages moved
# their clocks. Such a link has about a cycle of setup room in both modes,
# so 20 ps costs only buffers.
set shift_hold_margin 20
step repair_hold
foreach corner {slow fast} {
  puts [format "shift hold before repair: %.1f ps at %s" [worst_slack_ps min $corner] $corner]
}
repair_timing -hold -hold_margin $shift_hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "shift hold after repair: %.1f ps at %s" [worst_slack_ps min $corner] $corner]
}

step report
write_db $out_dir/4_cts.odb
step done
