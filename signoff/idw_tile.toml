# ------------------------------------------------------------------
# idw_tile.toml
# Sign-off configuration of the tile
# ------------------------------------------------------------------

include = "signoff/idw_tile.limits.toml"
design  = "designs/idw_tile.json"

[files]
synth = "build/idw_tile/synth.v"
def   = "build/idw_tile/final.def"
gds   = "build/idw_tile/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/idw_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/idw_tile_shift.sdc"]

# Port budgets, derived from the top's in the specification
[[timing.port]]
name      = "qd_ready"
modes     = ["func"]
output_ns = [0.0, 0.320]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "qd_*"
modes     = ["func"]
input_ns  = [0.0, 0.250]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.0, 0.300]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "rst_sync_n"
modes     = ["func"]
input_ns  = [0.0, 0.200]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "ev_*"
modes     = ["func"]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "sc_*"
modes     = ["func"]
input_ns  = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_ns   = [0.0, 0.300]
output_ns  = [0.0, 0.340]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 4.0

[[timing.port]]
name      = "*"
modes     = ["func"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 40.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

# Scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# Power
[power]
workload = "test=workload"
