# ============================================================================
# port_setup.tcl : dxb_tile inputs repaired for setup beyond their budget
# ============================================================================

# Sourced by the ECO stage (flow/lib/eco.tcl). The tile's core input budget
# (380 ps in the SDC) counts from the mean clock arrival at the tile's own
# registers. At the top, an input's budget counts from the top's reference
# register, whose clock branch and the tile's share only the trunk's first
# stages, so that the 5% derates act on about 400 ps of clock path that the
# two do not share. On top run 29 with tile run 30, the worst path from
# core_cmd_valid had +11.3 ps of setup at SS in the tile's own timing and
# -20.0 ps in the top's timing through the tile's view (tile 2): 31.3 ps
# apart. The tile's hold repair of its global route stage (port_hold.tcl)
# had put two buffers ahead of that input's port buffer, on the stem that
# the long path into the command queue's held count shares.
#
# The ECO's flavour repair therefore meets these inputs' setup against a
# maximum delay 40 ps above the SDC's, which covers the 31.3 ps with 8.7 ps
# to spare. It is a flavour repair only: no cell is added or moved.

set port_setup_clock clk

# Ports (patterns) and the maximum input delay, in ps, that the ECO's
# setup repair meets
set port_setup_delays {
  {core_cmd_valid core_cmd_data[*] core_done_valid core_done_data[*] core_wr_valid core_wr_data[*] core_ref_ready} 420
}
