# ============================================================================
# setup.tcl : dxb_tile implementation settings
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set design_name  dxb_tile
set rtl_dir      [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
set rtl_modules  {
  dxb_tile dxb_agen dxb_fq dxb_ring dxb_wbuf dxb_rob
  dxb_gated_register dxb_clock_gate
}
set rtl_files    [lmap module $rtl_modules {file join $rtl_dir $module.v}]
set rtl_params   {}

# Units kept as modules through mapping, so their cells keep their paths
set keep_modules {dxb_fq dxb_agen dxb_rob dxb_ring dxb_wbuf}

set sdc_func     constraints/dxb_tile/func.sdc
set sdc_shift    constraints/dxb_tile/shift.sdc
set clock_port   clk
set clock_period 943

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The first flavour gives flops, tie cells and clock buffers
set vt_list      {R L SL}
set synth_corner SS

# DFFHQx4 has no scan twin, and flops, gates and latches stay off SLVT.
# Synthesis maps no scan flop or gate of its own.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*
  DFF*_SL SDF*_SL DHL*_SL DLL*_SL ICG*_SL
}
set synth_dont_use [concat $dont_use {SDF* ICG*}]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set site             asap7sc7p5t
set final_util       0.62
set util_growth      1.20
set tap_cell         TAPCELL_ASAP7_75t_R
set tap_distance     25
set pin_hor_layer    M4
set pin_ver_layer    M5
set min_route_layer  M2
set min_clock_layer  M4
set max_route_layer  M6
set supply_pin_layer M6
set pin_edges {
  bottom {core_*}
  top    {xb_* ring_* cfg_* done_hold* port_id* clk rst_n scan_* test_mode}
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_flop_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set scan_chains  2
set scan_enable  scan_en
set scan_in      scan_in
set scan_out     scan_out
set scan_not_last {*/stage1*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Close to the placed utilization, so that the tree and repair buffers
# still find room. At 0.70 the reorder column reached 88% in 15 um bins at
# global route.
set place_density     0.60
set setup_margin      0
set max_slvt_share    0.28

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Hold is repaired 5 ps past the SDC's uncertainty, because hold inside a
# tile reads 4 to 6 ps worse in the top's flat timing than alone
set clock_wire_layer M5
set hold_margin      5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.2 M6 0.2}

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
