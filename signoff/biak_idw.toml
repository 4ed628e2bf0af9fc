# ------------------------------------------------------------------
# biak_idw.toml
# Sign-off configuration of the top level
# ------------------------------------------------------------------

include  = ["signoff/biak_idw.limits.toml", "signoff/biak_idw_bumps.toml"]
design   = "designs/biak_idw.json"
patience = 3

[files]
synth = "build/biak_idw/synth.v"
def   = "build/biak_idw/final.def"
gds   = "build/biak_idw/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/biak_idw_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/biak_idw_shift.sdc"]

# Hardened tile
[[macro]]
name = "idw_tile"
lef  = "build/idw_tile/views/idw_tile.lef"
gds  = "build/idw_tile/final.gds"
lib  = { slow = "build/idw_tile/views/idw_tile_slow.lib", typical = "build/idw_tile/views/idw_tile_typical.lib", fast = "build/idw_tile/views/idw_tile_fast.lib" }

# Scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# Power: the bumps' feed points are in the included file, which a script writes
[power]
mode     = "func"
workload = "test=workload"
