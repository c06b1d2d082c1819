set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
file delete -force $report

# Every input must be there, since a missing one would leave paths untimed
# rather than failing.
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_SDC FLAT_TILE_SDC} {
  if {![file isfile $::env($name)]} {
    error "flat_timing: $name $::env($name) is missing"
  }
}

# NETLISTS
# The tile's routed netlist replaces its timing view, so every copy is timed
# through its own cells.
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design cru_top

set tiles [lsort [lmap inst [get_cells -filter "ref_name == cru_tile" *] {get_full_name $inst}]]
if {[llength $tiles] != 8} {
  error "flat_timing: [llength $tiles] tile copies linked, expected 8"
}

# PARASITICS
# The top's SPEF covers its own nets and each tile copy takes the tile's SPEF
# under its instance path.
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

# CONSTRAINTS
# The top's SDC of the mode holds for the whole die. Each tile copy adds the
# exceptions of the tile's own clock crossings, read inside that copy.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
foreach tile $tiles {
  current_instance $tile
  source $::env(FLAT_TILE_SDC)
  current_instance
}

# REPORTS
# Collect to table is the congestion broadcast, from the top's collect
# register to the table register of every tile copy.
set collect [get_cells u_congestion_collect.collect*]
set tables [get_cells -hierarchical u_table.table_value*]
if {[llength $collect] == 0 || [llength $tables] == 0} {
  error "flat_timing: the collect register or the tile tables are not found"
}

# Port links are the west and east edge inputs that each tile's first
# registers take straight from the port.
set links [get_ports {cred_* tx_valid* tx_vc* tx_replay* ack_*}]

proc worst {args} {
  set path [lindex [find_timing_paths {*}$args -group_path_count 1] 0]
  if {$path eq ""} {
    return "none"
  }
  return [format %.1f [get_property $path slack]]
}

set figures [list \
  setup_wns [format %.1f [sta::worst_slack -max]] \
  setup_tns [format %.1f [sta::total_negative_slack -max]] \
  hold_wns [format %.1f [sta::worst_slack -min]] \
  hold_tns [format %.1f [sta::total_negative_slack -min]] \
  collect_table_setup [worst -path_delay max -from $collect -to $tables] \
  collect_table_hold [worst -path_delay min -from $collect -to $tables] \
  link_setup [worst -path_delay max -from $links] \
  link_hold [worst -path_delay min -from $links]]

set paths [file rootname $report]_paths.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -digits 1 >> $paths
report_checks -path_delay max -from $collect -to $tables -digits 1 >> $paths
report_checks -path_delay min -from $collect -to $tables -digits 1 >> $paths
report_checks -path_delay max -from $links -digits 1 >> $paths
report_checks -path_delay min -from $links -digits 1 >> $paths

set out [open $report w]
puts $out "$mode $corner $figures"
close $out
puts "flat_timing: $mode $corner $figures"
