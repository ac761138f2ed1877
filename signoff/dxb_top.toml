# ============================================================================
# dxb_top.toml : sign-off configuration of the top level
# ============================================================================

include = ["signoff/dxb_top.limits.toml", "signoff/dxb_top.power.toml"]
design  = "designs/dxb_top.json"
patience = 4

[files]
synth = "build/dxb_top/1_synth.v"
odb   = "build/dxb_top/6_final.odb"
gds   = "build/dxb_top/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dxb_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dxb_top/shift.sdc"]

# ----------------------------------------------------------------------------
# Port drivers and loads, and the budgets of the shift mode
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "core*"
modes     = ["shift"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name      = "slc*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.470]

[[timing.port]]
name     = "rst_n"
modes    = ["shift"]
input_ns = [0.0, 1.8]

[[timing.port]]
name     = "presetn"
modes    = ["shift"]
input_ns = [0.0, 1.8]

[[timing.port]]
name    = "core*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# ----------------------------------------------------------------------------
# Hardened port tile
# ----------------------------------------------------------------------------

[[macro]]
name = "dxb_tile"
lef  = "build/dxb_tile/dxb_tile.lef"
gds  = "build/dxb_tile/6_final.gds"
lib  = { slow = "build/dxb_tile/dxb_tile_SS.lib", typical = "build/dxb_tile/dxb_tile_TT.lib", fast = "build/dxb_tile/dxb_tile_FF.lib" }

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous reset inputs, each through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.req", "u_regs.ack", "u_regs.core_up"]
reason = "four-phase request and acknowledge of the APB bridge, and the core domain's ready state"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.req_addr", "u_apb.req_write", "u_apb.req_wdata", "u_regs.ack_rdata", "u_regs.ack_err"]
reason = "held stable while the request or acknowledge that qualifies them is open"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "dxb_tile/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after floorplan; each tile's scan inputs, wired to the top's scan_in ports in the RTL, are rewired to the chains' lockup latches, and with scan_en low the tile does not read them"

# ----------------------------------------------------------------------------
# Bench figures
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_xbar_fwd_cycles"
max    = 4

[[goal]]
figure = "bench_xbar_rsp_cycles"
max    = 4

[[goal]]
figure = "bench_ring_hop_cycles"
max    = 1

# ----------------------------------------------------------------------------
# Lockup latches
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = [
  "scan_lockup_in_0", "scan_lockup_in_1", "scan_lockup_in_2", "scan_lockup_in_3",
  "scan_lockup_in_4", "scan_lockup_in_5", "scan_lockup_in_6", "scan_lockup_in_7",
  "scan_lockup_in_8", "scan_lockup_in_9", "scan_lockup_in_10", "scan_lockup_in_11",
  "scan_lockup_in_12", "scan_lockup_in_13", "scan_lockup_in_14", "scan_lockup_in_15",
  "scan_lockup_out_0", "scan_lockup_out_1", "scan_lockup_out_2", "scan_lockup_out_3",
  "scan_lockup_out_4", "scan_lockup_out_5", "scan_lockup_out_6", "scan_lockup_out_7",
  "scan_lockup_out_8", "scan_lockup_out_9", "scan_lockup_out_10", "scan_lockup_out_11",
  "scan_lockup_out_12", "scan_lockup_out_13", "scan_lockup_out_14", "scan_lockup_out_15"
]
reason = "scan lockup latches (DLLx1) where each of the 16 chains enters and leaves a tile, so that shift holds across the clock skew between the top and the tile (placed by the flow's scan stitching)"

# ----------------------------------------------------------------------------
# Power window
# ----------------------------------------------------------------------------

# Power is averaged over the virus run's 1,000-cycle window at full rate,
# not over the checked rounds and the idle cycles around it
[power]
from_ns = "virus_start_ns"
to_ns   = "virus_end_ns"

# ----------------------------------------------------------------------------
# Faults that the bench must catch
# ----------------------------------------------------------------------------

# One-line RTL faults that once passed every test, each planted in a copy of
# the project; the bench run named must fail on it
[[fault]]
patch = "tests/faults/agen_r4_addr_70.patch"
fails = "bench:run/test=limits"
