rtl/lib/cru_pkg.sv
rtl/lib/cdc_sync.sv
rtl/lib/clock_gate.sv
rtl/lib/iso_clamp_low.sv
rtl/lib/iso_clamp_high.sv
rtl/tile/port_credit.sv
rtl/tile/retry_tracker.sv
rtl/tile/congestion_quantizer.sv
rtl/tile/congestion_table.sv
rtl/tile/route_selector.sv
rtl/tile/ring_node.sv
rtl/tile/tile_config.sv
rtl/tile/cru_tile.sv
rtl/top/congestion_collect.sv
rtl/top/power_sequencer.sv
rtl/top/ring_master.sv
rtl/top/decision_register.sv
rtl/top/cru_top.sv
tests/xprop/cru_top_xprop_tb.sv
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
