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
# A group fills one run of free sites in this order, so that each tie cell
# sits beside the inputs it holds and the two tie nets stay short. NAND and
# OAI inputs are tied high, all others low.
set mix {
  nand2 2 NAND2xp33_ASAP7_75t_R high
  oai22 1 OAI22xp33_ASAP7_75t_R high
  tiehi 1 TIEHIx1_ASAP7_75t_R   tie
  tielo 1 TIELOx1_ASAP7_75t_R   tie
  inv   2 INVxp33_ASAP7_75t_R   low
  buf   1 BUFx2_ASAP7_75t_R     low
  nor2  2 NOR2xp33_ASAP7_75t_R  low
  aoi22 1 AOI22xp33_ASAP7_75t_R low
  xor2  1 XOR2xp5_ASAP7_75t_L   low
  flop  1 SDFHx1_ASAP7_75t_R    low
}
set group_size 0
set group_width 0
set cell_width 0
foreach {kind count master tie} $mix {
  set width [[$db findMaster $master] getWidth]
  incr group_size $count
  incr group_width [expr {$count * $width}]
  set cell_width [expr {max($cell_width, $width)}]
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
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set core [box_um [$block getCoreArea]]
exec $::env(SPARE_PYTHON) $::env(SPARE_PLANNER) --level $level --core {*}$core --logic $work/logic.txt \
  --free $work/free.txt --group-cells $group_size --group-width [um $group_width] --cell-width [um $cell_width] \
  --row-height [um $row_height] \
  --output $work/centres.txt {*}$::env(SPARE_PLAN_ARGS) >@ stdout 2>@ stderr
set centres {}
set file [open $work/centres.txt]
while {[gets $file line] >= 0} {
  if {[string index $line 0] ne "#"} {
    lappend centres $line
  }
}
close $file

# PLACEMENT
# Each group takes the nearest run of free sites to its centre that holds
# the whole group in one row. Fill cells under it are removed, and the rest
# of the run is filled again at the end.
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
    if {$best_cost ne "" && $dy >= $best_cost} {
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
        set best [list $start $row_y $covered $cost]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "spare: no free run of [um $width] um near ([um $x], [um $y])"
  }
  return $best
}

# The free cells that start at x in a row and cover the width, or nothing.
proc run_at {row_y x width} {
  global fill_rows taken
  if {![dict exists $fill_rows $row_y]} {
    return {}
  }
  set covered {}
  set end $x
  foreach cell [dict get $fill_rows $row_y] {
    lassign $cell cell_start cell_end inst name
    if {$cell_end <= $x} {
      continue
    }
    if {$cell_start != $end || [dict exists $taken $name]} {
      return {}
    }
    lappend covered [list $inst $name]
    set end $cell_end
    if {$end - $x >= $width} {
      return $covered
    }
  }
  return {}
}

global_route -start_incremental

set report [open $build/reports/spare_changes.txt w]
puts $report "group cell master x_um y_um removed_fill"
set added 0
set tie_nets {}
# A group goes whole into one run where one lies within 3 um of its
# centre. Elsewhere it goes in two pieces, the ties with the cells before
# them and then the rest, each in the nearest run that holds it, the second
# next to the first. A cell that still finds no room takes the run nearest
# to the cell before it.
set segments {}
foreach {kind count master tie} $mix {
  if {$kind in {nand2 nor2}} {
    set segment $kind
    dict set segments $segment 0
  }
  dict incr segments $segment [expr {$count * [[$db findMaster $master] getWidth]}]
}
set whole_reach [expr {round(3.0 * $micron)}]
set whole_groups 0
foreach centre $centres {
  lassign $centre group target_x target_y
  set x [expr {round($target_x * $micron)}]
  set y [expr {round($target_y * $micron)}]
  set prefix spare_g$group
  set high [odb::dbNet_create $block ${prefix}_tie_high]
  set low [odb::dbNet_create $block ${prefix}_tie_low]
  lappend tie_nets $high $low
  lassign [find_place $x $y $group_width] place_x place_y covered cost
  set whole [expr {$cost <= $whole_reach}]
  incr whole_groups $whole
  if {!$whole} {
    set place_y -1
  }

  foreach {kind count master_name tie} $mix {
    set master [$db findMaster $master_name]
    set width [$master getWidth]
    for {set index 1} {$index <= $count} {incr index} {
      if {!$whole && $index == 1 && [dict exists $segments $kind]} {
        set origin_x [expr {$place_y < 0 ? $x : $place_x}]
        set origin_y [expr {$place_y < 0 ? $y : $place_y + $row_height / 2}]
        lassign [find_place $origin_x $origin_y [dict get $segments $kind]] place_x place_y
      }
      if {!$whole} {
        set covered [run_at $place_y $place_x $width]
        if {$covered eq "" && $place_y < 0} {
          lassign [find_place $x $y $width] place_x place_y covered
        } elseif {$covered eq ""} {
          lassign [find_place $place_x [expr {$place_y + $row_height / 2}] $width] place_x place_y covered
        }
      }
      set removed {}
      foreach fill $covered {
        lassign $fill fill_inst fill_name
        if {![dict exists $taken $fill_name]} {
          dict set taken $fill_name 1
          lappend removed $fill_name
          odb::dbInst_destroy $fill_inst
        }
      }
      set name [expr {$tie eq "tie" ? "${prefix}_$kind" : "${prefix}_${kind}_$index"}]
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [row_orient $place_y]
      $inst setLocation $place_x $place_y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        if {[$mterm getIoType] ne "OUTPUT"} {
          $iterm connect [expr {$tie eq "high" ? $high : $low}]
        } elseif {$kind eq "tiehi"} {
          $iterm connect $high
        } elseif {$kind eq "tielo"} {
          $iterm connect $low
        }
      }
      puts $report [format "%s %s %s %.3f %.3f %s" $prefix $name $master_name [um $place_x] [um $place_y] \
        [expr {$removed eq "" ? "-" : [join $removed ,]}]]
      set place_x [expr {$place_x + $width}]
      if {$whole} {
        set covered {}
      }
      incr added
    }
  }
}
close $report
puts "spare: [llength $centres] groups, $whole_groups of them in one run, $added cells"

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
close $nets

flow_save $::env(SPARE_STAGE)
extract_parasitics -for_timing -ext_model_file $::env(FLOW_RCX)
flow_report $::env(SPARE_STAGE)
