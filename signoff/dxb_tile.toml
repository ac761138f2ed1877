# ============================================================================
# dxb_tile.toml : sign-off configuration of the port tile
# ============================================================================

include = ["signoff/dxb_tile.limits.toml", "signoff/dxb_tile.power.toml"]
design  = "designs/dxb_tile.json"

[files]
synth = "build/dxb_tile/1_synth.v"
odb   = "build/dxb_tile/6_final.odb"
gds   = "build/dxb_tile/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dxb_tile/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dxb_tile/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, derived from the top's in the constraints document
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "core_*"
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 2

[[timing.port]]
name     = "ring_in_*"
input_ns = [0.0, 0.500]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.650]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after floorplan"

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
