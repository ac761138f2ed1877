# ============================================================================
# port_setup.tcl : dxb_top inputs repaired for setup beyond their budget
# ============================================================================

# Sourced by the ECO stage (flow/lib/eco.tcl). The input budgets of the SDC
# count from the clock arrival at a reference register that the SDC picks
# (at_mean_arrival) from the arrivals it sees when read, so the flow's
# extraction and sign-off's can pick a different register or see it at a
# different time. On run 34, slc6_rsp_data[71] into
# u_xbar_rsp/u_in6/head_select[0] met setup by +1.3 ps at SS in the final
# stage's report, with its budget counting from 749.2 ps, and missed it by
# 0.7 ps in sign-off's, counting from 751.2 ps: 2.0 of the 2.1 ps between
# the two come from the reference.
#
# The ECO's flavour repair therefore meets the core and slice inputs'
# setup against a maximum delay 5 ps above the SDC's, which covers the
# 2.1 ps with 2.9 ps to spare. It is a flavour repair only: no cell is added
# or moved.

set port_setup_clock clk

# Ports (patterns) and the maximum input delay, in ps, that the ECO's
# setup repair meets (the SDC's: 330 ps for the core inputs, 470 ps for
# the slice inputs)
set port_setup_delays {
  {core*_cmd_valid core*_cmd_data[*] core*_done_valid core*_done_data[*] core*_wr_valid core*_wr_data[*] core*_ref_ready} 335
  {slc*_fwd_credit slc*_rsp_valid slc*_rsp_data[*]} 475
}
