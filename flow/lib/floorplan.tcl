# ============================================================================
# floorplan.tcl : floorplan stage, scan swap and power grid
# ============================================================================

source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/floorplan_util.tcl

load_design
read_sdc $sdc_func

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
swap_scan_flops

# ----------------------------------------------------------------------------
# Block floorplan
# ----------------------------------------------------------------------------

# Outline, rows, tracks, taps, pins, unit regions and power grid
source $block_dir/floorplan.tcl

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------
global_connect
check_supply_connections
report_floorplan $out_dir/reports/2_floorplan.txt
write_db $out_dir/2_floorplan.odb
