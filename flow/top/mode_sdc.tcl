source $::env(FLOW_COMMON)/load.tcl

read_db $build/$design.odb
set clock_tree_built 1
flow_timing
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

# The timer writes the mode's constraints with every query resolved to the final netlist's objects.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_sdc $::env(FLOW_MODE_SDC)
