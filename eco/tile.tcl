source $::env(FLOW_COMMON)/load.tcl

read_db $::env(ECO_START)
set clock_tree_built 1
flow_timing
foreach {layer adjustment} $flow(route_adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(ECO_GATE)]
set gate_width [$gate_master getWidth]

# LIVE REGISTERS AND ERROR FLAGS
# The database keeps the netlist's escaped names, with a backslash before
# each bracket. The flags of port p are the status register's bits 3p to 3p+2 (underflow,
# overrun, ack window). The flops keep the complement on QN, so each port's
# gate is an AND of the old next state and the three QN outputs.
set ports {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^g_port\\?\[(\d+)\\?\]\.u_quantizer\.live\$} $name -> port]} {
    dict set ports $port live $inst
  } elseif {[regexp {^u_config\.sticky\\?\[(\d+)\\?\]\$} $name -> bit]} {
    dict set ports [expr {$bit / 3}] flag[expr {$bit % 3}] $inst
  }
}
if {[dict size $ports] != 8} {
  error "eco: found [dict size $ports] ports, expected 8"
}
dict for {port found} $ports {
  foreach key {live flag0 flag1 flag2} {
    if {![dict exists $found $key]} {
      error "eco: port $port has no $key register"
    }
  }
}

# FILL BY ROW
# Free sites hold decap and filler cells only. Runs of abutting fill cells
# are the places where a gate can go.
set fill_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] || [string match DECAP* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]

proc row_orient {block y} {
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return [$row getOrient]
    }
  }
  error "eco: no row at y $y"
}

# The nearest run, in this row or the next ones, that takes the gate. Cells
# already taken by another port's gate are skipped.
proc find_place {x y} {
  global fill_rows gate_width row_height taken
  set best {}
  set best_cost {}
  dict for {row_y cells} $fill_rows {
    set dy [expr {abs($row_y - $y)}]
    if {$dy > 4 * $row_height} {
      continue
    }
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set first 0} {$first < $count} {incr first} {
      set start [lindex $cells $first 0]
      set end $start
      set covered {}
      for {set next $first} {$next < $count} {incr next} {
        lassign [lindex $cells $next] cell_start cell_end inst
        if {$cell_start != $end || [dict exists $taken [$inst getName]]} {
          break
        }
        lappend covered $inst
        set end $cell_end
        if {$end - $start >= $gate_width} {
          break
        }
      }
      if {$end - $start < $gate_width} {
        continue
      }
      set cost [expr {abs($start - $x) + $dy}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best [list $start $row_y $covered]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "eco: no free run for a gate near ($x, $y)"
  }
  return $best
}

# EDITS
# The incremental global route records which nets change, so that only
# those are routed again.
global_route -start_incremental

set taken {}
set touched {}
set report [open $build/reports/eco_changes.txt w]
puts $report "port gate x_um y_um removed_fill nets"
dict for {port found} [lsort -stride 2 -integer -index 0 $ports] {
  set live [dict get $found live]
  set d_pin [$live findITerm D]
  set old_net [$d_pin getNet]

  set gate_name "eco1_live_gate_$port"
  set new_net [odb::dbNet_create $block "eco1_live_next_$port"]
  set gate [odb::dbInst_create $block $gate_master $gate_name]
  $d_pin disconnect
  [$gate findITerm A] connect $old_net
  set pins {B C D}
  foreach key {flag0 flag1 flag2} pin $pins {
    set flag_net [[[dict get $found $key] findITerm QN] getNet]
    [$gate findITerm $pin] connect $flag_net
    dict set touched [$flag_net getName] 1
  }
  [$gate findITerm Y] connect $new_net
  $d_pin connect $new_net
  dict set touched [$old_net getName] 1
  dict set touched [$new_net getName] 1

  lassign [$live getLocation] live_x live_y
  lassign [find_place $live_x $live_y] x y covered
  set removed {}
  foreach inst $covered {
    dict set taken [$inst getName] 1
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  $gate setOrient [row_orient $block $y]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  puts $report [format "%d %s %.3f %.3f %s %s" $port $gate_name [expr {$x / $micron}] [expr {$y / $micron}] \
    [join $removed ,] [join [list [$old_net getName] [$new_net getName]] ,]]
}
close $report

# Every net whose pins changed loses its wires and is routed again.
dict for {name unused} $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $build/reports/eco_route_drc.rpt -verbose 1

# FILL
filler_placement $flow(fill_cells)
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $build/reports/eco_route_drc_filled.rpt

# RECORD
set nets [open $build/reports/eco_nets.txt w]
puts $nets [join [lsort [dict keys $touched]] \n]
close $nets

flow_save 8_route
extract_parasitics -for_timing -ext_model_file $::env(FLOW_RCX)
flow_report 8_route
