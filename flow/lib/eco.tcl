# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

# The top's session also loads the tile's views
if {[file exists $::env(BLOCK_DIR)/session.tcl]} {
  source $::env(BLOCK_DIR)/session.tcl
} else {
  source flow/lib/common.tcl
  source flow/lib/floorplan_util.tcl
  source flow/lib/report.tcl
}
source flow/lib/tree_report.tcl
source flow/lib/eco_util.tcl

step read
read_db $out_dir/5_route.odb
timing_setup
read_sdc_after_tree $sdc_func
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# Extraction runs in a session of its own. In the session that routes the
# changed nets, it dropped the router's patches and the next detailed route
# started from about 490,000 violations.
if {$::env(ECO_STEP) eq "extract"} {
  step extract
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/5_2_eco_before.spef
  step done
  exit
}

step parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/5_2_eco_before.spef
}

# The SDC picks its reference register from the clock arrivals that it
# sees when read, so it is read again once the parasitics are in place
read_sdc_after_tree $sdc_func
report_stage 5_2_eco_before

# With setup and hold met at both corners on extracted parasitics, the
# routed database passes through unchanged
set setup_slack [expr {min([worst_slack_ps max slow], [worst_slack_ps max fast])}]
set hold_slack  [expr {min([worst_slack_ps min slow], [worst_slack_ps min fast])}]
set slew_count  [llength [slew_violators slow]]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew violations before repair" \
  $setup_slack $hold_slack $slew_count]
if {$setup_slack >= 0 && $hold_slack >= 0 && $slew_count == 0} {
  step report
  file copy -force $out_dir/5_route.odb $out_dir/5_2_eco.odb
  step done
  exit
}

# ----------------------------------------------------------------------------
# Repair by threshold flavour
# ----------------------------------------------------------------------------

# The kit draws each cell alike in its three flavours: only the threshold
# implant differs. A repair that only swaps flavours leaves every pin and
# wire in place, so the routed database needs no new routing, only a new
# GDS. Each swap is checked against that below.
step repair_timing
set block [ord::get_db_block]
set before [eco_snapshot $block]

set routed [eco_routed_nets $block]

# A block that names clock trunk groups (setup.tcl) has them balanced first
if {[info exists eco_clock_groups]} {
  step balance_clock
  set clock_swaps [eco_balance_clock $eco_clock_groups $eco_clock_tolerance $eco_clock_max_swaps \
    $out_dir/reports/5_2_eco_clock_balance.txt]
  eco_report "after clock balance ($clock_swaps swaps)"
  step repair_setup
}
eco_repair_setup $setup_margin $out_dir/5_2_eco_before.spef $sdc_func
eco_report "after setup repair"

step repair_slew
eco_repair_slew slow $out_dir/5_2_eco_before.spef $sdc_func
eco_report "after slew repair"

step repair_hold
eco_repair_hold $hold_margin $out_dir/5_2_eco_before.spef $sdc_func
eco_report "after hold repair"

# ----------------------------------------------------------------------------
# Check and database
# ----------------------------------------------------------------------------
step check
set swaps [eco_check_swaps $block $before]
eco_check_wires $block $routed
puts "eco: $swaps cells changed flavour, no cell added, removed or moved"
report_stage 5_2_eco
write_db $out_dir/5_2_eco.odb
step done
