source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_SETTINGS_DIR)/slew_nets.tcl

read_db $build/6_cts.odb
set ::clock_tree_built 1
flow_timing
set_propagated_clock [all_clocks]
set_wire_rc -signal -layers $flow(signal_rc_layers)
set_wire_rc -clock -layers $flow(clock_rc_layers)

# GLOBAL ROUTE
# Signals and clocks stay on M2 to M7. M8 and M9 carry only the supply mesh.
set_routing_layers -signal $flow(min_layer)-$flow(max_layer) -clock $flow(min_layer)-$flow(max_layer)
set_global_routing_layer_adjustment $flow(min_layer)-$flow(max_layer) $flow(grt_adjustment)
global_route -congestion_report_file $build/reports/7_congestion.rpt -verbose

estimate_parasitics -global_routing
flow_report 7_route_global

# SLEW AFTER GLOBAL ROUTE
# The design rules were repaired on placement. A second repair_design on every
# net buffers tens of thousands of nets for what routing might add, which no
# limit asks for and which crowds the channels. Only nets that now break the
# slew limit are repaired: those that run over the tiles, where no buffer can
# stand, and that global routing finds longer than placement estimated.
repair_slew_nets $flow(strongest_buffer)
estimate_parasitics -global_routing

# TIMING REPAIR AT SS
repair_timing -setup -setup_margin $flow(setup_margin)
repair_timing -hold -setup_margin $flow(setup_margin) -hold_margin $flow(hold_margin)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
flow_report 7_route_slow
flow_save 7_route_slow
