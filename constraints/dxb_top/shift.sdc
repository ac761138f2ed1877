# ============================================================================
# shift.sdc : dxb_top scan shift mode constraints
# ============================================================================

# Times in ps and loads in fF, the units of the ASAP7 Liberty

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The scan clock enters on clk and reaches the APB side through its clock
# mux, so pclk carries no clock in this mode
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

# 5% on-chip variation, early and late, on cells and nets. The tile's timing
# views hold underated delays, so these cover its arcs as well.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode selects clk for the APB side and bypasses both reset
# synchronizers
set_case_analysis 1 [get_ports test_mode]
# Shift mode holds every scan flop on its scan input
set_case_analysis 1 [get_ports scan_en]
# The APB clock is held low while the chains shift, since the clock mux
# gives the APB side clk
set_case_analysis 0 [get_ports pclk]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 2 [get_ports {core*_cmd_ready core*_done_ready core*_wr_ready core*_ref_valid core*_ref_data[*]}]
set_load 4 [get_ports {slc*_fwd_valid slc*_fwd_flit[*] slc*_rsp_credit}]
set_load 4 [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[*]}]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set core_inputs   [get_ports {core*_cmd_valid core*_cmd_data[*] core*_done_valid core*_done_data[*]
                              core*_wr_valid core*_wr_data[*] core*_ref_ready}]
set core_outputs  [get_ports {core*_cmd_ready core*_done_ready core*_wr_ready core*_ref_valid core*_ref_data[*]}]
set slice_inputs  [get_ports {slc*_fwd_credit slc*_rsp_valid slc*_rsp_data[*]}]
set slice_outputs [get_ports {slc*_fwd_valid slc*_fwd_flit[*] slc*_rsp_credit}]
set apb_inputs    [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs   [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set reset_inputs  [get_ports {rst_n presetn}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The tester drives and samples the chains with 2 ns at each end
source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival clk]

set_input_delay  {*}$scan_clock -max 2000 [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_clock -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$scan_clock -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min 0    [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

# The functional ports keep their budgets, now against the scan clock. The
# resets act synchronously in this mode and get the APB budget.
set_input_delay  {*}$scan_clock -max 330  $core_inputs
set_input_delay  {*}$scan_clock -min 0    $core_inputs
set_output_delay {*}$scan_clock -max 330  $core_outputs
set_output_delay {*}$scan_clock -min 0    $core_outputs

set_input_delay  {*}$scan_clock -max 470  $slice_inputs
set_input_delay  {*}$scan_clock -min 0    $slice_inputs
set_output_delay {*}$scan_clock -max 470  $slice_outputs
set_output_delay {*}$scan_clock -min 0    $slice_outputs

set_input_delay  {*}$scan_clock -max 1800 $apb_inputs
set_input_delay  {*}$scan_clock -min 0    $apb_inputs
set_output_delay {*}$scan_clock -max 1800 $apb_outputs
set_output_delay {*}$scan_clock -min 0    $apb_outputs

set_input_delay  {*}$scan_clock -max 1800 $reset_inputs
set_input_delay  {*}$scan_clock -min 0    $reset_inputs
