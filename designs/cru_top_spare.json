{
  "top": "cru_top",
  "files": [
    "build/spare/src/rtl/lib/cru_pkg.sv",
    "build/spare/src/rtl/lib/cdc_sync.sv",
    "build/spare/src/rtl/lib/clock_gate.sv",
    "build/spare/src/rtl/lib/iso_clamp_low.sv",
    "build/spare/src/rtl/lib/iso_clamp_high.sv",
    "build/spare/src/rtl/tile/port_credit.sv",
    "build/spare/src/rtl/tile/retry_tracker.sv",
    "build/spare/src/rtl/tile/congestion_quantizer.sv",
    "build/spare/src/rtl/tile/congestion_table.sv",
    "build/spare/src/rtl/tile/route_selector.sv",
    "build/spare/src/rtl/tile/ring_node.sv",
    "build/spare/src/rtl/tile/tile_config.sv",
    "build/spare/src/rtl/tile/cru_tile.sv",
    "build/spare/src/rtl/top/congestion_collect.sv",
    "build/spare/src/rtl/top/power_sequencer.sv",
    "build/spare/src/rtl/top/ring_master.sv",
    "build/spare/src/rtl/top/decision_register.sv",
    "build/spare/src/rtl/top/cru_top.sv"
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
      "build/spare/src/tb/model/cru_model_pkg.sv",
      "build/spare/src/tb/top/cru_top_tb.sv"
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
      "+test=host_errors,scan_mode",
      "+test=access_reset",
      "+test=bypass_stale",
      "+test=reset_minimum",
      "+test=error_route,error_clamp,error_return"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/spare/src/tb/model/cru_model_pkg.sv",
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
