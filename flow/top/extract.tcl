source $::env(FLOW_COMMON)/load.tcl

# Parasitics of a routed stage, for the ECO that follows it.
read_def $build/$::env(FLOW_STAGE).def
set corner $::env(FLOW_CORNER)
extract_parasitics -ext_model_file $::env(FLOW_RCX)
write_spef $build/$::env(FLOW_STAGE)_$corner.spef
