# ============================================================================
# place.tcl : dxb_top timing-driven placement and repair
# ============================================================================

source $::env(BLOCK_DIR)/session.tcl

read_db $out_dir/2_floorplan.odb
read_sdc_checked $sdc_func
timing_setup

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Synthesis buffers go, so that repair sizes the real wires. Every port that
# switches then gets its own buffer, which the placer puts beside its pin.
remove_buffers
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set_routing_layers -signal M2-$max_route_layer -clock M4-$max_route_layer
set_global_routing_layer_adjustment M2-$max_route_layer 0.25

# The crossbar regions pull against wirelength, and with the stock step
# size the placer diverged (GPL-0307)
global_placement -density $place_density -max_phi_coef $place_max_phi -pad_left 1 -pad_right 1
release_unit_regions
estimate_parasitics -placement
report_stage 3_1_global_place

# ----------------------------------------------------------------------------
# Repair at the slow corner
# ----------------------------------------------------------------------------
source $block_dir/scan_enable.tcl
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# Legalization moved cells by up to 26 um and cost about 20 ps on the reset
# and centre paths, so setup is repaired once more on the legal placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------
report_stage 3_place
source $block_dir/place_report.tcl
write_db $out_dir/3_place.odb
write_def $out_dir/3_place.def
