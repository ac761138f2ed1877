# ============================================================================
# func.sdc : dxb_tile functional mode constraints
# ============================================================================

# Times in ps and loads in fF, the units of the ASAP7 Liberty

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 943 [get_ports clk]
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

# Functional mode holds scan shift off. The tile has no use for test_mode.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Every input is driven by a buffer of the top, clock included. The timing
# views are written without the clock's driver, because write_timing_model
# would add its delay to every arc of the view.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::timing_model]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

# South outputs drive the port buffers of the south strip, north outputs a
# first cell of the crossbar strip up to 20 um away
set_load 2 [get_ports {core_cmd_ready core_done_ready core_wr_ready core_ref_valid core_ref_data[*]}]
set_load 4 [get_ports {xb_fwd_* ring_out_* done_hold[*] scan_out[*]}]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set core_inputs  [get_ports {core_cmd_valid core_cmd_data[*] core_done_valid core_done_data[*]
                             core_wr_valid core_wr_data[*] core_ref_ready}]
set core_outputs [get_ports {core_cmd_ready core_done_ready core_wr_ready core_ref_valid core_ref_data[*]}]
set top_inputs   [get_ports {xb_fwd_credit[*] xb_rsp_valid xb_rsp_data[*] cfg_* rst_n port_id[*] test_mode scan_in[*]}]
set top_outputs  [get_ports {xb_fwd_valid xb_fwd_dest[*] xb_fwd_flit[*] ring_out_* done_hold[*] scan_out[*]}]
set ring_inputs  [get_ports {ring_in_*}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Core ports: the top's 330 ps outside the block, its port buffer and wire
# in the south strip (35 ps) and the offset of the tile's mean arrival from
# the block's (15 ps)
set_input_delay  {*}$outside -max 380 $core_inputs
set_input_delay  {*}$outside -min 0   $core_inputs
set_output_delay {*}$outside -max 380 $core_outputs
set_output_delay {*}$outside -min 0   $core_outputs

# Registered at both ends. The top's placed paths to and from the tile's
# pins take at most 300 ps on the response bus and less elsewhere, so the
# top keeps 600 ps in and 650 ps out. The tile's share covers a clock gate
# enabled by an input, whose clock pin sits about 175 ps ahead of the mean
# arrival, and a gated register that drives an output.
set_input_delay  {*}$outside -max 600 $top_inputs
set_input_delay  {*}$outside -min 0   $top_inputs
set_output_delay {*}$outside -max 650 $top_outputs
set_output_delay {*}$outside -min 0   $top_outputs

# Ring: the neighbour's slot register at the tile's 265 ps and up to 210 um
# of top wiring
set_input_delay  {*}$outside -max 500 $ring_inputs
set_input_delay  {*}$outside -min 0   $ring_inputs
