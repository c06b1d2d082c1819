source $::env(FLOW_COMMON)/load.tcl

read_db $::env(SPARE_START)
set ::clock_tree_built 1
flow_timing
if {[info exists flow(route_adjustment)]} {
  foreach {layer adjustment} $flow(route_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
} else {
  set_routing_layers -signal $flow(min_layer)-$flow(max_layer) -clock $flow(min_layer)-$flow(max_layer)
  set_global_routing_layer_adjustment $flow(min_layer)-$flow(max_layer) $flow(grt_adjustment)
}

set block [ord::get_db_block]
set db [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set level $::env(SPARE_LEVEL)
set work $build/spare
file mkdir $work

proc um {value} {
  return [expr {$value / $::micron}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# GROUP MIX
# Each kind is placed in this order, widest first, so that the group's
# narrow cells fill the gaps around its flop.
set mix {
  flop  1 SDFHx1_ASAP7_75t_R
  xor2  1 XOR2x1_ASAP7_75t_L
  aoi22 1 AOI22x1_ASAP7_75t_R
  oai22 1 OAI22x1_ASAP7_75t_R
  nand2 2 NAND2x1_ASAP7_75t_R
  nor2  2 NOR2x1_ASAP7_75t_R
  buf   1 BUFx2_ASAP7_75t_R
  inv   2 INVx1_ASAP7_75t_R
}
set tie_high TIEHIx1_ASAP7_75t_R
set tie_low TIELOx1_ASAP7_75t_R
set high_kinds {nand2 oai22}
set group_size 2
foreach {kind count master} $mix {
  incr group_size $count
}

# KEEP-OUTS
# Boxes in um where no spare may stand: the hardened tiles grown by their
# halo, the column gap's clock region, the switched rectangle, and every
# isolation clamp of a switched tile grown by two rows, so that a clamp keeps
# the free sites beside its pin.
set keep_out {}
if {$level eq "top"} {
  source $build/geometry.tcl
  set halo $flow(macro_halo)
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [box_um [$inst getBBox]] x1 y1 x2 y2
      lappend keep_out [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
    }
  }
  lappend keep_out $region(channel_gates) $switched_box
  foreach number $switched_tiles {
    set tile [$block findInst u_tile$number]
    foreach iterm [$tile getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} {
        continue
      }
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![[$inst getMaster] isBlock]} {
          lassign [box_um [$inst getBBox]] x1 y1 x2 y2
          lappend keep_out [list [expr {$x1 - 0.54}] [expr {$y1 - 0.54}] [expr {$x2 + 0.54}] [expr {$y2 + 0.54}]]
        }
      }
    }
  }
}

proc kept_out {x1 y1 x2 y2} {
  foreach box $::keep_out {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
      return 1
    }
  }
  return 0
}

# FREE SITES AND LOGIC
# Free sites hold fill and decap only. The logic cells, with their supply,
# and the free runs go to the group planner.
set fill_rows {}
set logic [open $work/logic.txt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  if {[$master isFiller]} {
    if {![kept_out $x1 $y1 $x2 $y2]} {
      set box [$inst getBBox]
      dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst [$inst getName]]
    }
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  set supply ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      set supply [[$iterm getNet] getName]
    }
  }
  set name [$inst getName]
  set role logic
  if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
    set role buffer
  }
  set area ""
  if {[regexp {^g_port\\?\[(\d+)\\?\]\.u_(credit|retry|quantizer)} $name -> port]} {
    set area port$port
  } elseif {[regexp {^g_port\\?\[(\d+)\\?\]\.u_selector} $name -> port]} {
    set area selector$port
  }
  puts $logic [format "%s %.3f %.3f %s %s %s" $name [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] \
    $supply $role [expr {$area eq "" ? "-" : $area}]]
}
close $logic

dict for {row_y cells} $fill_rows {
  dict set fill_rows $row_y [lsort -integer -index 0 $cells]
}

set runs [open $work/free.txt w]
dict for {row_y cells} $fill_rows {
  set start ""
  foreach cell $cells {
    lassign $cell x1 x2
    if {$start ne "" && $x1 == $end} {
      set end $x2
      continue
    }
    if {$start ne ""} {
      puts $runs [format "%.3f %.3f %.3f" [um $row_y] [um $start] [um $end]]
    }
    set start $x1
    set end $x2
  }
  if {$start ne ""} {
    puts $runs [format "%.3f %.3f %.3f" [um $row_y] [um $start] [um $end]]
  }
}
close $runs

# GROUP CENTRES
set core [box_um [$block getCoreArea]]
exec $::env(SPARE_PYTHON) $::env(SPARE_PLANNER) --level $level --core {*}$core --logic $work/logic.txt \
  --free $work/free.txt --group-cells $group_size --output $work/centres.txt {*}$::env(SPARE_PLAN_ARGS) \
  >@ stdout 2>@ stderr
set centres {}
set file [open $work/centres.txt]
while {[gets $file line] >= 0} {
  if {[string index $line 0] ne "#"} {
    lappend centres $line
  }
}
close $file

# PLACEMENT
# Each cell of a group takes the nearest run of free sites to the group's
# centre, in that row or within six rows. Fill cells covered by it are
# removed, and the rest of the run is filled again at the end.
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set taken {}

proc row_orient {y} {
  foreach row [$::block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return [$row getOrient]
    }
  }
  error "spare: no row at y $y"
}

proc find_place {x y width} {
  global fill_rows row_height taken
  set best {}
  set best_cost {}
  dict for {row_y cells} $fill_rows {
    set dy [expr {abs($row_y + $row_height / 2 - $y)}]
    if {$dy > 6 * $row_height} {
      continue
    }
    set count [llength $cells]
    for {set first 0} {$first < $count} {incr first} {
      set start [lindex $cells $first 0]
      set end $start
      set covered {}
      for {set next $first} {$next < $count} {incr next} {
        lassign [lindex $cells $next] cell_start cell_end inst name
        if {$cell_start != $end || [dict exists $taken $name]} {
          break
        }
        lappend covered [list $inst $name]
        set end $cell_end
        if {$end - $start >= $width} {
          break
        }
      }
      if {$end - $start < $width} {
        continue
      }
      set cost [expr {abs($start + $width / 2 - $x) + $dy}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best [list $start $row_y $covered]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "spare: no free run of [um $width] um near ([um $x], [um $y])"
  }
  return $best
}

# CLOCK LEAVES
# A spare flop whose clock is tied reads as an unclocked register, so each
# takes its clock from the nearest leaf net of the core clock instead.
set leaves {}
if {$::env(SPARE_FLOP_CLOCK) eq "leaf"} {
  foreach net [$block getNets] {
    if {![string match $::env(SPARE_CLOCK_LEAVES) [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] leaf_x leaf_y
        lappend leaves [list $net $leaf_x $leaf_y]
      }
    }
  }
  if {[llength $leaves] == 0} {
    error "spare: no clock leaf matches $::env(SPARE_CLOCK_LEAVES)"
  }
}

# A leaf at the fanout limit is passed by.
proc nearest_leaf {x y} {
  set best {}
  set best_cost {}
  foreach leaf $::leaves {
    lassign $leaf net leaf_x leaf_y
    if {[llength [$net getITerms]] > $::flow(max_fanout)} {
      continue
    }
    set cost [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "spare: every clock leaf is at the fanout limit"
  }
  return $best
}

global_route -start_incremental

set report [open $build/reports/spare_changes.txt w]
puts $report "group cell master x_um y_um removed_fill"
set added 0
set tie_nets {}
set clocked {}
set clocks [open $build/reports/spare_clocks.txt w]
foreach centre $centres {
  lassign $centre group target_x target_y
  set x [expr {round($target_x * $micron)}]
  set y [expr {round($target_y * $micron)}]
  set prefix spare_g$group
  set cells {}
  foreach {kind count master} $mix {
    for {set index 1} {$index <= $count} {incr index} {
      lappend cells ${prefix}_${kind}_$index $master $kind
    }
  }
  lappend cells ${prefix}_tiehi $tie_high tie ${prefix}_tielo $tie_low tie

  set high [odb::dbNet_create $block ${prefix}_tie_high]
  set low [odb::dbNet_create $block ${prefix}_tie_low]
  lappend tie_nets $high $low
  foreach {name master_name kind} $cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    lassign [find_place $x $y [$master getWidth]] place_x place_y covered
    set removed {}
    foreach fill $covered {
      lassign $fill fill_inst fill_name
      dict set taken $fill_name 1
      lappend removed $fill_name
      odb::dbInst_destroy $fill_inst
    }
    $inst setOrient [row_orient $place_y]
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$kind eq "tie"} {
          $iterm connect [expr {$master_name eq $tie_high ? $high : $low}]
        }
      } elseif {$kind eq "flop" && [$mterm getName] eq "CLK" && [llength $leaves] > 0} {
        set leaf [nearest_leaf $place_x $place_y]
        $iterm connect $leaf
        dict set clocked [$leaf getName] 1
        puts $clocks "[$inst getName] [$leaf getName]"
      } elseif {[lsearch -exact $high_kinds $kind] >= 0} {
        $iterm connect $high
      } else {
        $iterm connect $low
      }
    }
    incr added
    puts $report [format "%s %s %s %.3f %.3f %s" $prefix $name $master_name [um $place_x] [um $place_y] \
      [expr {$removed eq "" ? "-" : [join $removed ,]}]]
  }
}
close $report
close $clocks
puts "spare: [llength $centres] groups, $added cells, [dict size $clocked] clock leaves joined"

# A leaf that gained a sink is routed again.
dict for {name unused} $clocked {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# A later repair or ECO must leave the spares and their ties alone.
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

global_connect
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/spare_congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $build/reports/spare_route_drc.rpt -verbose 1

# FILL
filler_placement $flow(fill_cells)
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $build/reports/spare_route_drc_filled.rpt

set nets [open $build/reports/spare_nets.txt w]
foreach net $tie_nets {
  puts $nets [$net getName]
}
foreach name [dict keys $clocked] {
  puts $nets $name
}
close $nets

flow_save $::env(SPARE_STAGE)
extract_parasitics -for_timing -ext_model_file $::env(FLOW_RCX)
flow_report $::env(SPARE_STAGE)
