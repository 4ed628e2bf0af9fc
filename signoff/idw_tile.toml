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

# Scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# Power
[power]
workload = "test=workload"
