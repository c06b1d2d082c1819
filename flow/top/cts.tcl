source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_SETTINGS_DIR)/balance.tcl

read_db $build/5_place_detail.odb
flow_timing
set_wire_rc -signal -layers $flow(signal_rc_layers)
set_wire_rc -clock -layers $flow(clock_rc_layers)

# CLOCK TREE
# The tiles' clock pins are sinks like the top's registers, and the switched
# tiles hang behind the clock gates.
clock_tree_synthesis -root_buf $flow(cts_root_buffer) -buf_list $flow(cts_buffers) \
  -sink_clustering_size $flow(cts_cluster_size) -sink_clustering_max_diameter $flow(cts_cluster_diameter) \
  -max_slew $flow(cts_max_slew) -max_skew $flow(cts_max_skew)
set_propagated_clock [all_clocks]

# TILE BALANCE
# The tree builder takes a tile's clock pin for an ordinary sink, but the
# tile's own tree clocks its registers about 170 ps (core_clk) and 55 ps
# (ring_clk) later at SS. Left so, the tiles' registers were clocked up to
# 95 ps after the top's, and their inputs missed hold at FF. Delay buffers
# in front of the tile pins and the top's leaf nets line them up at SS.
foreach clock {core_clk ring_clk} {
  balance_clock $clock $flow(balance_buffer) $flow(balance_tolerance) $flow(balance_rounds)
}

# PORT BUDGETS
# Port delays count from the mean clock arrival at the registers, which
# exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew -digits 1 > $build/reports/6_cts_skew.txt
report_clock_latency -include_internal_latency -digits 1 >> $build/reports/6_cts_skew.txt
flow_report 6_cts_tree

# DESIGN RULES
repair_design

# TIMING REPAIR AT SS
repair_timing -setup -setup_margin $flow(setup_margin)
repair_timing -hold -setup_margin $flow(setup_margin) -hold_margin $flow(hold_margin)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
flow_report 6_cts_slow
flow_save 6_cts_slow
