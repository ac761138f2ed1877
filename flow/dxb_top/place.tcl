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
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25

# The crossbar regions pull against wirelength, and with the stock step
# size the placer diverged (GPL-0307)
global_placement -density $place_density -max_phi_coef $place_max_phi -pad_left 1 -pad_right 1

# At 60% density the crossbar centres needed up to twice the horizontal
# tracks at the first global route. Every lower density with the regions in
# place diverged, so the cells of the column and register regions are held
# where the first pass put them, the regions are dropped, and the rest is
# spread again at a lower density. The held cells keep the overflow above
# 0.13, so the pass stops at 0.15.
set held {}
foreach region [[ord::get_db_block] getRegions] {
  if {[string match half* [$region getName]]} continue
  foreach group [$region getGroups] {
    lappend held {*}[$group getInsts]
  }
}
release_unit_regions
foreach inst $held {
  $inst setPlacementStatus FIRM
}
global_placement -skip_initial_place -density $spread_density -overflow 0.15 -pad_left 1 -pad_right 1
foreach inst $held {
  $inst setPlacementStatus PLACED
}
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
