# ============================================================================
# final.tcl : dxb_top fill, supplies, parasitics and reports
# ============================================================================

source $::env(BLOCK_DIR)/session.tcl
source flow/lib/tree_report.tcl
source $block_dir/clock_report.tcl

step read
read_db $out_dir/5_2_eco.odb
timing_setup
read_sdc_after_tree $sdc_func

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

# Plain fillers of every flavour, no decap, as in the tile
step fill
set fillers {}
foreach cell $fill_cells {
  foreach vt $vt_list {
    lappend fillers [regsub {_R$} $cell _$vt]
  }
}
filler_placement $fillers
global_connect
check_supply_connections
check_placement -verbose

# ----------------------------------------------------------------------------
# Database and netlist
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v

# ----------------------------------------------------------------------------
# Parasitics and reports
# ----------------------------------------------------------------------------
step extract
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/6_final.spef
}

# The SDC picks its reference register from the clock arrivals that it
# sees when read, so it is read again once the parasitics are in place
read_sdc_after_tree $sdc_func

step report
report_stage 6_final
report_clock_tree 6_final
report_tile_clock 6_final
step done
