{
  "top": "cru_tile",
  "files": [
    "rtl/lib/cru_pkg.sv",
    "rtl/lib/cdc_sync.sv",
    "rtl/tile/port_credit.sv",
    "rtl/tile/retry_tracker.sv",
    "rtl/tile/congestion_quantizer.sv",
    "rtl/tile/congestion_table.sv",
    "rtl/tile/route_selector.sv",
    "rtl/tile/ring_node.sv",
    "rtl/tile/tile_config.sv",
    "rtl/tile/cru_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cru_tile_tb",
    "files": [
      "tb/model/cru_model_pkg.sv",
      "tb/tile/cru_tile_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=loops",
      "+test=acknak",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=route",
      "+test=registers",
      "+test=congestion",
      "+test=access_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/model/cru_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/tile.mk",
    "sdc": [
      "constraints/cru_tile/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
