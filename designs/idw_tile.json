{
  "top": "idw_tile",
  "files": [
    "rtl/common/idw_pkg.sv",
    "rtl/common/idw_clock_gate.sv",
    "rtl/tile/idw_tile_input.sv",
    "rtl/tile/idw_tile_window.sv",
    "rtl/tile/idw_tile_return.sv",
    "rtl/tile/idw_tile_merge.sv",
    "rtl/tile/idw_tile_writeback.sv",
    "rtl/tile/idw_tile_lane.sv",
    "rtl/tile/idw_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "render_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_sync_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "idw_tile_tb",
    "files": [
      "tb/idw_ref_pkg.sv",
      "tb/idw_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=repeat_links",
      "+test=repeat_sweep",
      "+test=stalled_write",
      "+test=random_traffic",
      "+test=reset_render",
      "+test=drops",
      "+test=merge_rules"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/idw_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/idw_tile/setup.tcl",
    "sdc": [
      "constraints/idw_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
