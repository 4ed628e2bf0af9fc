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

# Registers clocked apart for pin timing: the input skid slots (skid_slots_q and skid_slot_valid_q)
# take the pixel-export inputs straight from their port buffers, and their clock gate u_skid_gate
# hangs higher up the tree so that these inputs hold without delay cells (specification, section
# 11.2). The input buffer's other registers are on the ungated tree and are not listed.
[[timing.offset]]
name   = ["u_input_buffer.skid_slot*"]
reason = "the input skid slots, behind their own clock gate, are clocked about 31 ps ahead of the band's mean at FF and 40 ps at SS, so that the pixel-export inputs hold on their port buffers; make clock-arrival holds them to -31 +/- 10 ps and -40 +/- 16 ps (specification, section 11.2)"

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

# Clock-domain crossings: resets. Mode shift only shifts the chains and is not searched, so the
# reset pins, which scan_mode puts in place of the synchronisers there, need no entry of their own.
[[crossing]]
scheme = "reset"
from   = ["render_rst_n"]
to     = ["u_reset_ctrl.u_render_rst_sync.stage1_q", "u_reset_ctrl.u_port_rst_sync.stage1_q", "u_render_pin_sync.stage1_q"]
modes  = ["func"]
reason = "the asynchronous render reset pin enters two-flop synchronisers, the render domain's own and the port gate's, and the fabric's status copy"

[[crossing]]
scheme = "reset"
from   = ["fabric_rst_n"]
to     = ["u_reset_ctrl.u_fabric_rst_sync.stage1_q"]
modes  = ["func"]
reason = "the asynchronous fabric reset pin enters the fabric domain's two-flop synchroniser"

# Clock-domain crossings: configuration handshake
[[crossing]]
scheme   = "synchroniser"
from     = ["u_config_fabric.req_q"]
gated_by = ["u_config_render.rst_q_n"]
reason   = "request level of the four-phase configuration update, through a two-flop synchroniser that the render side's own reset copy clears"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_render.ack_q", "u_config_render.request_q"]
reason = "acknowledge level of the configuration update, and the render side's request for one, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_config_fabric.transfer_pitch_q", "u_config_fabric.transfer_enable_q"]
to     = ["u_config_render.new_pitch_q", "u_config_render.new_enable_q"]
reason = "the transfer register holds pitch and enable for the whole handshake, and the render side loads them only on the synchronised request"

# Clock-domain crossings: snapshot handshake
[[crossing]]
scheme   = "synchroniser"
from     = ["u_snapshot_fabric.req_q"]
gated_by = ["u_snapshot_render.rst_q_n"]
reason   = "request level of the four-phase snapshot, through a two-flop synchroniser that the render side's own reset copy clears"

[[crossing]]
scheme = "synchroniser"
from   = ["u_snapshot_render.ack_q"]
reason = "acknowledge level of the four-phase snapshot, through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_snapshot_render.g_snapshot[*].value_q"]
to     = ["u_snapshot_fabric.g_value[*].value_q"]
reason = "the snapshot registers hold the six counters until the next request, and the fabric side loads them only on the synchronised acknowledge"

# Clock-domain crossings: status
[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_ctrl.render_awake_q", "u_idle_detect.report_q"]
reason = "the render domain's reset and idle status bits, read by the register slave through two-flop synchronisers"

# Structure
[[allow]]
what   = "unread_input"
names  = [
  "ahb_htrans[0]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]",
  "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]",
  "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
  "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"
]
reason = "the register slave treats NONSEQ and SEQ transfers alike, so htrans[0] is not read, and no register holds a bit above 9 of a written word"
