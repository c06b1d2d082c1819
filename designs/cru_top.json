{
  "top": "cru_top",
  "files": [
    "rtl/lib/cru_pkg.sv",
    "rtl/lib/cdc_sync.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/iso_clamp_low.sv",
    "rtl/lib/iso_clamp_high.sv",
    "rtl/tile/port_credit.sv",
    "rtl/tile/retry_tracker.sv",
    "rtl/tile/congestion_quantizer.sv",
    "rtl/tile/congestion_table.sv",
    "rtl/tile/route_selector.sv",
    "rtl/tile/ring_node.sv",
    "rtl/tile/tile_config.sv",
    "rtl/tile/cru_tile.sv",
    "rtl/top/congestion_collect.sv",
    "rtl/top/power_sequencer.sv",
    "rtl/top/ring_master.sv",
    "rtl/top/decision_register.sv",
    "rtl/top/cru_top.sv"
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
    "top": "cru_top_tb",
    "files": [
      "tb/model/cru_model_pkg.sv",
      "tb/top/cru_top_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=power_cycle",
      "+test=group_off",
      "+test=power_down_busy",
      "+test=power_lost",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=host_errors",
      "+test=scan_mode",
      "+test=access_reset",
      "+test=bypass_stale",
      "+test=reset_minimum"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/model/cru_model_pkg.sv",
  "macros": [
    "cru_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/top.mk",
    "sdc": [
      "constraints/cru_top/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
