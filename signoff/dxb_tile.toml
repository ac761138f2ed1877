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

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
  "core_cmd_data[42]", "core_cmd_data[43]", "core_cmd_data[44]",
  "core_cmd_data[45]", "core_cmd_data[46]", "core_cmd_data[47]",
  "core_cmd_data[48]", "core_cmd_data[49]", "core_cmd_data[50]",
  "core_cmd_data[51]", "core_cmd_data[52]", "core_cmd_data[53]",
  "core_cmd_data[54]", "core_cmd_data[55]", "core_cmd_data[56]",
  "core_cmd_data[57]", "core_cmd_data[58]", "core_cmd_data[59]",
  "core_cmd_data[60]", "core_cmd_data[61]", "core_cmd_data[62]",
  "core_cmd_data[63]"
]
reason = "bits 63:42 of a fetch command are reserved (interface specification, section 3.1)"

[[allow]]
what   = "unread_input"
names  = [
  "core_wr_data[72]", "core_wr_data[73]", "core_wr_data[74]",
  "core_wr_data[75]", "core_wr_data[76]", "core_wr_data[77]"
]
reason = "the tile writes a write flit's source and epoch itself, and bits 73:72 are reserved in every kind (interface specification, sections 3.3 and 3.5)"

[[allow]]
what   = "unread_input"
names  = ["xb_rsp_data[69]", "xb_rsp_data[70]", "xb_rsp_data[71]"]
reason = "a response's destination field steers the crossbar and is the receiving tile's own port (interface specification, section 3.6)"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the tile has no clock or reset bypass of its own; test mode acts in the top's clock mux and reset bypass"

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
