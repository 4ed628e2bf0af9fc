# ------------------------------------------------------------------
# idw_tile.toml
# Sign-off configuration of the tile
# ------------------------------------------------------------------

include  = "signoff/idw_tile.limits.toml"
design   = "designs/idw_tile.json"

# The constraint audit of the routed tile is one single-threaded session
# per mode and corner, and at func/SS it ran past its 60 minutes in a whole
# run beside the top's layout (record tile-signoff-5); three times the
# time-outs leave it room under the load of make signoff
patience = 3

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

# Constant outputs and unread inputs of the cache port
[[allow]]
what   = "constant_output"
names  = [
  "sc_rd_addr[0]", "sc_rd_addr[1]", "sc_rd_addr[20]", "sc_rd_addr[21]", "sc_rd_addr[40]", "sc_rd_addr[41]", "sc_rd_addr[60]", "sc_rd_addr[61]",
  "sc_wr_addr[0]", "sc_wr_addr[1]", "sc_wr_addr[20]", "sc_wr_addr[21]", "sc_wr_addr[40]", "sc_wr_addr[41]", "sc_wr_addr[60]", "sc_wr_addr[61]"
]
reason = "lane k handles pixel k, so the low two bits of its read and write addresses are the lane number"

[[allow]]
what   = "constant_output"
names  = [
  "sc_wr_data[114]", "sc_wr_data[115]", "sc_wr_data[116]", "sc_wr_data[117]", "sc_wr_data[118]", "sc_wr_data[119]", "sc_wr_data[120]", "sc_wr_data[121]",
  "sc_wr_data[122]", "sc_wr_data[123]", "sc_wr_data[124]", "sc_wr_data[125]", "sc_wr_data[126]", "sc_wr_data[127]", "sc_wr_data[242]", "sc_wr_data[243]",
  "sc_wr_data[244]", "sc_wr_data[245]", "sc_wr_data[246]", "sc_wr_data[247]", "sc_wr_data[248]", "sc_wr_data[249]", "sc_wr_data[250]", "sc_wr_data[251]",
  "sc_wr_data[252]", "sc_wr_data[253]", "sc_wr_data[254]", "sc_wr_data[255]", "sc_wr_data[370]", "sc_wr_data[371]", "sc_wr_data[372]", "sc_wr_data[373]",
  "sc_wr_data[374]", "sc_wr_data[375]", "sc_wr_data[376]", "sc_wr_data[377]", "sc_wr_data[378]", "sc_wr_data[379]", "sc_wr_data[380]", "sc_wr_data[381]",
  "sc_wr_data[382]", "sc_wr_data[383]", "sc_wr_data[498]", "sc_wr_data[499]", "sc_wr_data[500]", "sc_wr_data[501]", "sc_wr_data[502]", "sc_wr_data[503]",
  "sc_wr_data[504]", "sc_wr_data[505]", "sc_wr_data[506]", "sc_wr_data[507]", "sc_wr_data[508]", "sc_wr_data[509]", "sc_wr_data[510]", "sc_wr_data[511]"
]
reason = "a record uses bits 113:0, and bits 127:114 of every written record are 0"

[[allow]]
what   = "unread_input"
names  = [
  "sc_rt_data[114]", "sc_rt_data[115]", "sc_rt_data[116]", "sc_rt_data[117]", "sc_rt_data[118]", "sc_rt_data[119]", "sc_rt_data[120]", "sc_rt_data[121]",
  "sc_rt_data[122]", "sc_rt_data[123]", "sc_rt_data[124]", "sc_rt_data[125]", "sc_rt_data[126]", "sc_rt_data[127]", "sc_rt_data[242]", "sc_rt_data[243]",
  "sc_rt_data[244]", "sc_rt_data[245]", "sc_rt_data[246]", "sc_rt_data[247]", "sc_rt_data[248]", "sc_rt_data[249]", "sc_rt_data[250]", "sc_rt_data[251]",
  "sc_rt_data[252]", "sc_rt_data[253]", "sc_rt_data[254]", "sc_rt_data[255]", "sc_rt_data[370]", "sc_rt_data[371]", "sc_rt_data[372]", "sc_rt_data[373]",
  "sc_rt_data[374]", "sc_rt_data[375]", "sc_rt_data[376]", "sc_rt_data[377]", "sc_rt_data[378]", "sc_rt_data[379]", "sc_rt_data[380]", "sc_rt_data[381]",
  "sc_rt_data[382]", "sc_rt_data[383]", "sc_rt_data[498]", "sc_rt_data[499]", "sc_rt_data[500]", "sc_rt_data[501]", "sc_rt_data[502]", "sc_rt_data[503]",
  "sc_rt_data[504]", "sc_rt_data[505]", "sc_rt_data[506]", "sc_rt_data[507]", "sc_rt_data[508]", "sc_rt_data[509]", "sc_rt_data[510]", "sc_rt_data[511]"
]
reason = "bits 127:114 of a returned record are unused and ignored"

# Power
[power]
mode     = "func"
workload = "test=workload"
