{
  "top": "cru_top",
  "files": [
    "build/eco1/src/rtl/lib/cru_pkg.sv",
    "build/eco1/src/rtl/lib/cdc_sync.sv",
    "build/eco1/src/rtl/lib/clock_gate.sv",
    "build/eco1/src/rtl/lib/iso_clamp_low.sv",
    "build/eco1/src/rtl/lib/iso_clamp_high.sv",
    "build/eco1/src/rtl/tile/port_credit.sv",
    "build/eco1/src/rtl/tile/retry_tracker.sv",
    "build/eco1/src/rtl/tile/congestion_quantizer.sv",
    "build/eco1/src/rtl/tile/congestion_table.sv",
    "build/eco1/src/rtl/tile/route_selector.sv",
    "build/eco1/src/rtl/tile/ring_node.sv",
    "build/eco1/src/rtl/tile/tile_config.sv",
    "build/eco1/src/rtl/tile/cru_tile.sv",
    "build/eco1/src/rtl/top/congestion_collect.sv",
    "build/eco1/src/rtl/top/power_sequencer.sv",
    "build/eco1/src/rtl/top/ring_master.sv",
    "build/eco1/src/rtl/top/decision_register.sv",
    "build/eco1/src/rtl/top/cru_top.sv"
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
      "build/eco1/src/tb/model/cru_model_pkg.sv",
      "build/eco1/src/tb/top/cru_top_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=power_cycle",
      "+test=group_off",
      "+test=power_down_busy,power_rewrite",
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
  "model": "build/eco1/src/tb/model/cru_model_pkg.sv",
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
