# ============================================================================
# port_hold.tcl : dxb_tile inputs repaired for hold beyond their budget
# ============================================================================

# Sourced by the global route stage (flow/lib/grt.tcl). The tile is signed
# off on its own, with its input budgets counted from the mean arrival at
# its own registers and on-chip variation on its own clock tree. Flat
# timing of the whole design (scripts/flat_timing.sh) counts the inputs
# from the mean over the registers of both levels, and puts the derates on
# the whole clock path from the top's clock port, which the input's
# reference register and the capture register do not share below the
# trunk's first branches. On top run 28 with tile run 25 the core inputs
# passed hold in each level's own sign-off and missed it flat by up to
# 17.0 ps at FF (449 endpoints, all in the tiles' edge registers, most in
# tiles 4 to 7) and 11.8 ps at SS. From each core input, the worst hold
# slack in the top's own timing, through the tile's view, was 17.4 to
# 26.0 ps above the flat one (372 inputs, 20.3 ps on average). The reset
# input missed by 3.2 ps in tile 7, and the crossbar's response valid and
# credits into the tile passed with 0.7 ps and 1.6 ps. The margin of 30 ps
# covers the largest of those differences with 4 ps to spare.

set port_hold_clock clk

# Ports (patterns) and the margin, in ps, by which their minimum input
# delay is lowered
set port_hold_margins {
  {core_cmd_valid core_cmd_data[*] core_done_valid core_done_data[*] core_wr_valid core_wr_data[*] core_ref_ready} 30
  {rst_n xb_rsp_valid xb_fwd_credit[*]} 30
}
