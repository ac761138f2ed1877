# ============================================================================
# shift.sdc : dxb_tile scan shift mode constraints
# ============================================================================

# Times in ps and loads in fF, the units of the ASAP7 Liberty

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

# 5% on-chip variation, early and late, on cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds the scan enable on, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [get_ports {core_cmd_ready core_done_ready core_wr_ready core_ref_valid core_ref_data[*]}]
set_load 4 [get_ports {xb_fwd_* ring_out_* done_hold[*] scan_out[*]}]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set core_inputs  [get_ports {core_cmd_valid core_cmd_data[*] core_done_valid core_done_data[*]
                             core_wr_valid core_wr_data[*] core_ref_ready}]
set core_outputs [get_ports {core_cmd_ready core_done_ready core_wr_ready core_ref_valid core_ref_data[*]}]
set top_inputs   [get_ports {xb_fwd_credit[*] xb_rsp_valid xb_rsp_data[*] cfg_* rst_n port_id[*] test_mode}]
set top_outputs  [get_ports {xb_fwd_valid xb_fwd_dest[*] xb_fwd_flit[*] ring_out_* done_hold[*]}]
set ring_inputs  [get_ports {ring_in_*}]
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Functional ports keep their functional budgets
set_input_delay  {*}$outside -max 380 $core_inputs
set_input_delay  {*}$outside -min 0   $core_inputs
set_output_delay {*}$outside -max 380 $core_outputs
set_output_delay {*}$outside -min 0   $core_outputs
set_input_delay  {*}$outside -max 600 $top_inputs
set_input_delay  {*}$outside -min 0   $top_inputs
set_output_delay {*}$outside -max 650 $top_outputs
set_output_delay {*}$outside -min 0   $top_outputs
set_input_delay  {*}$outside -max 500 $ring_inputs
set_input_delay  {*}$outside -min 0   $ring_inputs

# A chain crosses between the top and the tile through a lockup latch in the
# top, so each side keeps half the shift cycle
set_input_delay  {*}$outside -max 5000 $scan_inputs
set_input_delay  {*}$outside -min 0    $scan_inputs
set_output_delay {*}$outside -max 5000 $scan_outputs
set_output_delay {*}$outside -min 0    $scan_outputs
