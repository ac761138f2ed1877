# ============================================================================
# setup.tcl : dxb_top implementation settings
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set design_name  dxb_top
set rtl_dir      [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
set rtl_modules  {
  dxb_top dxb_apb dxb_regs
  dxb_xbar_fwd dxb_xbar_rsp dxb_xbar_inbuf dxb_xbar_relay dxb_xbar_half
  dxb_xbar_arb dxb_xbar_port
  dxb_gated_register dxb_clock_gate dxb_sync dxb_clock_mux
}
set rtl_files    [lmap module $rtl_modules {file join $rtl_dir $module.v}]
set rtl_params   {}

set sdc_func     constraints/dxb_top/func.sdc
set sdc_shift    constraints/dxb_top/shift.sdc
set clock_port   clk
set clock_period 943

# ----------------------------------------------------------------------------
# Hardened tile
# ----------------------------------------------------------------------------

# The tile enters the top as its abstract and its timing views
set tile_views    [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "build/dxb_tile/views"}]
set tile_master   dxb_tile
set tile_lef      $tile_views/dxb_tile.lef
set tile_lib_slow $tile_views/dxb_tile_slow.lib
set tile_lib_fast $tile_views/dxb_tile_fast.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Logic maps to RVT. Placement repair may move critical cells to LVT or SLVT.
set vt_list       {R L SL}
set synth_vt_list {R}
set synth_corner  SS

# DFFHQx4 has no scan twin, and flops, gates and latches stay off SLVT
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*
  DFF*_SL SDF*_SL DHL*_SL DLL*_SL ICG*_SL
}
set synth_dont_use [concat $dont_use {SDF* ICG*}]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set site          asap7sc7p5t
set row_height    0.27
set tap_cell      TAPCELL_ASAP7_75t_R
set tap_distance  25
set core_margin   0.54

# Cell area grows by about an eighth from the floorplan to routing
set util_growth   1.12

# Tile t sits at tile_x0 + t * tile_pitch. Both are multiples of 0.576 um,
# so every copy meets the M3, M5 and M7 tracks at the same offset.
set die_width     590.0
set tile_x0       10.368
set tile_pitch    72.0
set max_channel   10.0
set tile_y        4.05
set strip_height  70.0
set tile_halo_x   1.08
set tile_halo_y   0.54

set pin_hor_layer M4
set pin_ver_layer M5

# Signal wires start on M2. M1 holds the cells' pins and the router reaches
# them from M2.
set min_route_layer M2
set max_route_layer M7

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_flop_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set scan_enable   scan_en
set scan_chains   16
set scan_in       scan_in
set scan_out      scan_out
set scan_not_last {*/stage1*}
set lockup_cell   DLLx1_ASAP7_75t_R
set tile_chains   2
set tile_reports  [expr {[info exists ::env(TILE_REPORTS)] ? $::env(TILE_REPORTS) : "build/dxb_tile/reports"}]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density  0.60
set place_max_phi  1.02
set spread_density 0.40
set derate_early   0.95
set derate_late    1.05
set setup_margin   0
set max_slvt_share 0.28

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The trunk runs along the middle of the strip from the clock pin and splits
# at the strip's centre into a balanced tree with one tap per column
set clock_wire_layer  M5
set trunk_buffer      BUFx16f_ASAP7_75t_R
set trunk_repeaters   {100 200}
# Longest wire (um) between two trunk buffers along the strip. With runs of
# up to 144 um between buffers, the global route bent the trunk's nets
# around the crossbar's congestion onto M2 and M3, and the taps, balanced
# within 6.3 ps on placement parasitics, spread over 77 ps at SS after it
# (run 43's tree with M5 pairs every 3 um); cut to 24 um, they spread over
# 9.9 ps on the same grid and placement. Each repeater adds about 20 ps at
# SS to every register's clock, and the port budgets count from the mean
# arrival, so the derated latency costs the ports slack: with 24 um the
# clock tree stage ended at setup -26.5 ps and hold -43.6 ps, with 36 um at
# -12.2 ps and +1.7 ps (runs record of the peak load, section 6)
set trunk_segment     36
# Buffers from a column net to its tap's output. The tile's clock buffer
# stands beside the first; with two, the tiles' clocks came 42 to 47 ps
# after the top's register mean at SS on placement parasitics, with four
# 13 to 18 ps before it (and 20 to 23 ps after it at FF)
set trunk_tap_depth   4
set apb_clock_mux     u_apb_clock_mux/u_mux
# Farthest a register may stand from its leaf buffer after the tree
set clock_sink_max_distance 25
# Registers on port paths: those more than lead + tolerance (ps) before
# their mean get chains of this buffer, about 37 ps each at SS (a trial on
# run 26's tree), aimed at lead ps before the mean (sign-off allows 47.2).
# With a lead of 20 ps, run 29's tree left the earliest 36.7 ps before the
# mean, and its sign-off read 50.5 ps on the routed layout: the lead of
# 10 ps buffers every register more than about 29 ps early
set port_balance_lead      10
set port_balance_tolerance 15
set port_balance_step      37
set port_balance_buffer    BUFx4_ASAP7_75t_R
set hold_margin       5
set min_clock_layer   M4
# Trunk balance after global route (trunk_balance.tcl): buffers in front of
# the early taps' inputs and tiles' clk pins, first one of about this delay
# (ps at SS), then as many as their measured delay calls for
set trunk_balance_buffer {tap BUFx4_ASAP7_75t_R tile BUFx12f_ASAP7_75t_R}
set trunk_balance_step   18
# Rounds of the step after the stage's first global route and after the
# one that follows the repair. After the latter, the step's incremental
# route moves the shared trunk nets that it measured: in run 45 two rounds
# left the taps spread over 61 ps, in run 46 one round left them over
# 36 ps with tile 4 78 ps before the register mean, and the stage ended at
# setup -75.1 ps and hold -19.7 ps; run 47, with none, at -61.0 ps and
# -14.6 ps (runs record of the peak load, section 6)
set trunk_balance_rounds_first  3
set trunk_balance_rounds_second 0
# The same groups on the routed database's extracted parasitics, balanced by
# flavour in the ECO (eco_util.tcl) to within this tolerance (ps at SS)
set eco_clock_groups [dict create \
  taps  [lmap t {0 1 2 3 4 5 6 7} {expr {"clock_tap_$t/Y"}}] \
  tiles [lmap t {0 1 2 3 4 5 6 7} {expr {"u_tile$t/clk"}}]]
set eco_clock_tolerance 8
set eco_clock_max_swaps 40

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set feed_buffer       BUFx4_ASAP7_75t_R
# Margins (%) of the electrical repair on global route parasitics
set grt_slew_margin   40
set grt_cap_margin    25
# Longest wire (um) that the electrical repair leaves unbuffered. Run 32's
# nine slew misses (up to 388 ps against 320 ps) were wire repeaters and
# tile feed buffers on the tile configuration nets, driven by BUFx16f
# repeaters about 147 um away; the wire's slew grows with the square of
# its length
set grt_max_wire_length 100
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
