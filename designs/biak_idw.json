{
  "top": "biak_idw",
  "files": [
    "rtl/common/idw_pkg.sv",
    "rtl/common/idw_clock_gate.sv",
    "rtl/tile/idw_tile_input.sv",
    "rtl/tile/idw_tile_window.sv",
    "rtl/tile/idw_tile_return.sv",
    "rtl/tile/idw_tile_merge.sv",
    "rtl/tile/idw_tile_writeback.sv",
    "rtl/tile/idw_tile_lane.sv",
    "rtl/tile/idw_tile.sv",
    "rtl/common/idw_sync.sv",
    "rtl/top/idw_reset_ctrl.sv",
    "rtl/top/idw_input_buffer.sv",
    "rtl/top/idw_distributor.sv",
    "rtl/top/idw_trunk_stage.sv",
    "rtl/top/idw_tile_fifo.sv",
    "rtl/top/idw_event_counters.sv",
    "rtl/top/idw_idle_detect.sv",
    "rtl/top/idw_config_fabric.sv",
    "rtl/top/idw_config_render.sv",
    "rtl/top/idw_snapshot_fabric.sv",
    "rtl/top/idw_snapshot_render.sv",
    "rtl/top/idw_ahb_slave.sv",
    "rtl/top/biak_idw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "render_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "render_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "biak_idw_tb",
    "files": [
      "tb/idw_ref_pkg.sv",
      "tb/biak_idw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=conflicts",
      "+test=repeats",
      "+test=random_traffic",
      "+test=reset_render",
      "+test=reset_fabric",
      "+test=enable_pitch",
      "+test=drops",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/idw_ref_pkg.sv",
  "macros": [
    "idw_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/biak_idw/setup.tcl",
    "sdc": [
      "constraints/biak_idw_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
