{
  "top": "cru_tile",
  "files": [
    "build/eco1/src/rtl/lib/cru_pkg.sv",
    "build/eco1/src/rtl/lib/cdc_sync.sv",
    "build/eco1/src/rtl/tile/port_credit.sv",
    "build/eco1/src/rtl/tile/retry_tracker.sv",
    "build/eco1/src/rtl/tile/congestion_quantizer.sv",
    "build/eco1/src/rtl/tile/congestion_table.sv",
    "build/eco1/src/rtl/tile/route_selector.sv",
    "build/eco1/src/rtl/tile/ring_node.sv",
    "build/eco1/src/rtl/tile/tile_config.sv",
    "build/eco1/src/rtl/tile/cru_tile.sv"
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
      "build/eco1/src/tb/model/cru_model_pkg.sv",
      "build/eco1/src/tb/tile/cru_tile_tb.sv"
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
      "+test=access_reset",
      "+test=error_flags",
      "+test=error_clear,error_reenable",
      "+test=error_race"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco1/src/tb/model/cru_model_pkg.sv",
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
