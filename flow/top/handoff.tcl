source $::env(FLOW_COMMON)/load.tcl

read_db $build/$design.odb
set clock_tree_built 1
flow_timing
set_propagated_clock [all_clocks]

# PARASITICS
# The final stage extracts each corner in a session of its own, and the view reads that corner's SPEF.
set corner $::env(FLOW_CORNER)
read_spef $build/${design}_$corner.spef

# TIMING VIEW
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_$corner $::env(FLOW_HANDOFF)/${design}_$corner.lib
