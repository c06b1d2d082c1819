source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_SETTINGS_DIR)/balance.tcl

set from $::env(FLOW_ECO_FROM)
set corner $::env(FLOW_CORNER)
read_db $build/$from.odb
set ::clock_tree_built 1
flow_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal $flow(min_layer)-$flow(max_layer) -clock $flow(min_layer)-$flow(max_layer)
set_global_routing_layer_adjustment $flow(min_layer)-$flow(max_layer) $flow(grt_adjustment)
set block [ord::get_db_block]

# ROUTED PARASITICS
# Extracted in a session of their own, because extraction here would drop
# the router's patches from the saved layout.
read_spef $build/${from}_$corner.spef
report_checks -path_delay [expr {$corner eq "FF" ? "min" : "max"}] -group_path_count 3 -format end -digits 1

# REPAIR ON THE EXTRACTED WIRES
# The repairs before detailed routing worked on global-route estimates, which
# left the routed top a few ps short at SS on port links into the tiles and at
# FF on hold into them. At SS cells on failing paths are resized in place, at
# FF hold buffers are added, and only the nets of new, resized or moved cells
# are routed again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# TILE CLOCK LANDING
# The tree balanced the tiles on placement estimates. A tile whose registers
# land before the top's on the routed wires costs its port links setup
# margin, so at SS every tile that lands more than the tolerance early is
# delayed at its clock pin before the repair. Tiles that land late are left
# as they are: taking a balance buffer from them cost the east links 16 ps of
# setup at SS in a trial layout.
# A tile whose port links keep less setup than the link target through its
# view is delayed at its clock pin too, while its outputs allow it: the east
# links into tiles 6 and 7, which sign-off passed through the views, missed
# by up to 0.9 ps in flat timing through the tiles' cells.
if {$corner eq "SS"} {
  land_tiles core_clk $flow(balance_buffer) $flow(landing_tolerance) $flow(landing_buffers)
  land_links core_clk $flow(link_buffer) [get_ports -filter "direction == input" $flow(link_inputs)] \
    $flow(link_setup_target) $flow(link_output_floor) $flow(landing_buffers)
}

# The hold repair on the views' constraints, whose ports have no driver,
# keeps a margin of its own: the one on the specification's drivers came
# first.
set hold_margin $flow(eco_hold_margin)
if {[file tail $::env(FLOW_SDC)] eq "views.sdc"} {
  set hold_margin $flow(eco_view_hold_margin)
}
if {$corner eq "FF"} {
  repair_timing -hold -setup_margin $flow(fast_setup_margin) -hold_margin $hold_margin
} else {
  repair_timing -setup -setup_margin $flow(eco_setup_margin) -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -skip_size_down
}
detailed_placement
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend touched $net
      }
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $corner, [llength $touched] nets of new, resized or moved cells routed again"
global_route -end_incremental
detailed_route -output_drc $build/reports/$::env(FLOW_ECO_TO)_drc.rpt -droute_end_iter $flow(droute_iterations) \
  -or_seed $flow(droute_seed) -verbose 1

# FILL
filler_placement $flow(fill_cells)
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $build/reports/$::env(FLOW_ECO_TO)_drc_filled.rpt

flow_save $::env(FLOW_ECO_TO)
