source $::env(FLOW_COMMON)/load.tcl

read_db $build/7_route.odb
set ::clock_tree_built 1
flow_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal $flow(min_layer)-$flow(max_layer) -clock $flow(min_layer)-$flow(max_layer)
set_global_routing_layer_adjustment $flow(min_layer)-$flow(max_layer) $flow(grt_adjustment)
set block [ord::get_db_block]

# ROUTED PARASITICS
# Extracted in a session of their own, because extraction here would drop
# the router's patches from the saved layout.
read_spef $build/7_route_SS.spef
report_checks -path_delay max -group_path_count 3 -format end -digits 1

# SETUP BY SIZING
# The repairs before detailed routing worked on global-route estimates, and
# the last misses at SS are port links into the tiles a few ps short. Cells on
# those paths are resized in place on the extracted wires, and only the nets
# of resized or moved cells are routed again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $flow(eco_setup_margin) -sequence size -few_cells -skip_size_down -skip_cell_moves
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
puts "eco: [llength $touched] nets of resized or moved cells routed again"
global_route -end_incremental
detailed_route -output_drc $build/reports/7_eco_drc.rpt -droute_end_iter $flow(droute_iterations) \
  -or_seed $flow(droute_seed) -verbose 1

# FILL
filler_placement $flow(fill_cells)
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $build/reports/7_eco_drc_filled.rpt

flow_save 7_eco
