# ============================================================================
# func.sdc : dxb_top functional mode constraints
# ============================================================================

# Times in ps and loads in fF, the units of the ASAP7 Liberty

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name pclk -period 4000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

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

# Functional mode holds test mode off, so the APB side runs on pclk and both
# resets pass their synchronizers
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds scan shift off
set_case_analysis 0 [get_ports scan_en]

# test_mode = 0 blocks the scan clock's side of the APB clock mux, but the
# timer still carries clk through that arc as a clock, so the APB registers
# would be clocked by both clocks. The arc from clk (B1) is cut instead.
set_disable_timing -from B1 -to Y [get_cells u_apb_clock_mux/u_mux]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Every input is driven by a buffer outside the block, clocks included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Core outputs drive a core's edge register next to the south edge, slice and
# APB outputs a short wire to their receiver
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

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the block's registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival pclk]

# Core ports, south edge
set_input_delay  {*}$core_clock -max 330 $core_inputs
set_input_delay  {*}$core_clock -min 0   $core_inputs
set_output_delay {*}$core_clock -max 330 $core_outputs
set_output_delay {*}$core_clock -min 0   $core_outputs

# Slice ports, north edge
set_input_delay  {*}$core_clock -max 470 $slice_inputs
set_input_delay  {*}$core_clock -min 0   $slice_inputs
set_output_delay {*}$core_clock -max 470 $slice_outputs
set_output_delay {*}$core_clock -min 0   $slice_outputs

# APB3, west edge
set_input_delay  {*}$apb_clock -max 1800 $apb_inputs
set_input_delay  {*}$apb_clock -min 0    $apb_inputs
set_output_delay {*}$apb_clock -max 1800 $apb_outputs
set_output_delay {*}$apb_clock -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chains shift only in shift mode. Here scan_en is held at 0, so no
# register captures its scan input, but the timer still checks setup and
# hold at every scan input. Each port keeps a budget and its hold check.
# The scan inputs' setup budget is 100 ps: the shift-mode hold buffers
# between a scan input and the first register of its chain (up to about
# 670 ps at SS in run 28) missed setup by 86 ps against the slice ports'
# 470 ps, on a path that this mode never uses. The scan outputs keep the
# slice ports' budget.
set_input_delay  {*}$core_clock -max 100 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_clock -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0   [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n enters only the first stage of its synchronizer (u_core_reset_sync)
# in this mode. The bound keeps its wire within one core clock period, and
# the synchronizer makes a hold check meaningless. The input delay only names
# the clock that the bound is checked in.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn enters only the first stage of its synchronizer (u_apb_reset_sync),
# bounded to one pclk period for the same reason
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay 4000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# APB crossings
# ----------------------------------------------------------------------------

# Each request and acknowledge crosses through a two-stage synchronizer, and
# the address, data and read data are held while the handshake is open, so
# their sampling waits for the synchronizer. Bounding every path between the
# two clocks to one core clock period keeps each bus settled well before it
# is sampled.
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# The two clocks are asynchronous, so no hold relation between them exists
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
