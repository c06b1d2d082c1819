source $::env(FLOW_COMMON)/load.tcl

read_verilog $build/1_synth.v
link_design $design

# OUTLINE
# floorplan.py derives the L-shaped die, the tile slots, the regions and the
# pin spans from the tile's abstract. The notch is part of the die outline.
source $build/geometry.tcl
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $::env(FLOW_SITE)
source $::env(FLOW_TRACKS)
flow_timing

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc dbu {values} {
  lmap value $values {expr {round($value * $::micron)}}
}

# TILES
# A tile's number follows from the request ports that reach it: tile k takes
# req_cand_valid from bit 8kC on, with C candidates a port.
proc tile_number {inst} {
  set width 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[string match {req_cand_valid*} [$mterm getName]]} {
      incr width
    }
  }
  set net [[$inst findITerm {req_cand_valid[0]}] getNet]
  foreach bterm [$net getBTerms] {
    if {[regexp {^req_cand_valid\[([0-9]+)\]$} [$bterm getName] -> bit]} {
      return [expr {$bit / $width}]
    }
  }
  error "floorplan: [$inst getName] takes no request port"
}

set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set tiles [tile_number $inst] $inst
  }
}
if {[lsort -integer [dict keys $tiles]] ne {0 1 2 3 4 5 6 7}} {
  error "floorplan: tiles found [lsort -integer [dict keys $tiles]], expected 0 to 7"
}
dict for {number inst} $tiles {
  lassign $slot($number) x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# CHANNELS AND MARGINS
# place_macro moves each tile onto the track grid, so the channels are measured
# on the placed tiles.
proc edge {number side} {
  set box [[dict get $::tiles $number] getBBox]
  return [expr {double([$box $side]) / $::micron}]
}
lassign $notch notch_x notch_y die_x die_y
set column_gap [expr {min([edge 6 xMin] - [edge 5 xMax], [edge 7 xMin] - [edge 4 xMax])}]
set row_gaps {}
foreach {upper lower} {0 1 1 2 2 3 3 4 4 5 7 6} {
  lappend row_gaps [format %.3f [expr {[edge $upper yMin] - [edge $lower yMax]}]]
}
set geometry [open $build/reports/2_floorplan_geometry.txt w]
puts $geometry [format "die_um %.3f x %.3f" $die_x $die_y]
puts $geometry [format "notch_um %.3f x %.3f (%.2f%% of the width, %.2f%% of the height)" \
  [expr {$die_x - $notch_x}] [expr {$die_y - $notch_y}] \
  [expr {100.0 * ($die_x - $notch_x) / $die_x}] [expr {100.0 * ($die_y - $notch_y) / $die_y}]]
puts $geometry [format "margins_um west %.3f south %.3f east %.3f north %.3f" \
  [edge 0 xMin] [edge 5 yMin] [expr {$die_x - [edge 6 xMax]}] [expr {$die_y - [edge 0 yMax]}]]
puts $geometry [format "channel_um columns %.3f rows %s" $column_gap $row_gaps]
dict for {number inst} $tiles {
  puts $geometry [format "tile %d %s %.3f %.3f %s" $number [$inst getName] [edge $number xMin] \
    [edge $number yMin] [$inst getOrient]]
}
close $geometry
foreach gap [concat $column_gap $row_gaps] {
  if {$gap > $flow(max_channel) || $gap <= 0} {
    error [format "floorplan: a channel of %.3f um between tiles, outside 0 to %.1f um" $gap $flow(max_channel)]
  }
}

# ROWS
# Takes the rows out of a box, grown by the macro halo, and keeps their parts
# on either side of it.
proc clear_rows {box} {
  set halo [lindex [dbu $::flow(macro_halo)] 0]
  lassign [dbu $box] x1 y1 x2 y2
  set x1 [expr {$x1 - $halo}]
  set y1 [expr {$y1 - $halo}]
  set x2 [expr {$x2 + $halo}]
  set y2 [expr {$y2 + $halo}]
  foreach row [$::block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $y1 || [$row_box yMin] >= $y2 || [$row_box xMax] <= $x1 || [$row_box xMin] >= $x2} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] row_x row_y
    set west_sites [expr {($x1 - $row_x) / $site_width}]
    set east_x [expr {$row_x + int(ceil(double($x2 - $row_x) / $site_width)) * $site_width}]
    set east_sites [expr {([$row_box xMax] - $east_x) / $site_width}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $::block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $spacing
    }
    if {$east_sites > 0} {
      odb::dbRow_create $::block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $spacing
    }
  }
}

# SWITCHED RECTANGLE
# Rows 0 and 1 of both columns, with their channels, carry only VDD_SW. No top
# cell may sit there: a hard blockage covers it, and rows stop a macro halo
# short of it, so that no VDD rail ends on the edge of the switched grid.
create_blockage -region $switched_box
clear_rows $switched_box

cut_rows -halo_width_x $flow(macro_halo) -halo_width_y $flow(macro_halo)

# REGIONS
proc make_region {name box insts} {
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region {*}[dbu $box]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "floorplan: region $name holds [llength $insts] cells"
}

proc cells_matching {patterns} {
  set found {}
  foreach inst [$::block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Clamps are found from the data flow: the cells that load an output of a
# switched tile, and the request gates that drive its req_valid. Those on port
# links go beside the tile's port-link edge, the rest into the channel above
# row 1.
set link_clamps {west {} east {}}
set channel_clamps {}
foreach number $switched_tiles {
  set tile [dict get $tiles $number]
  set side [expr {[lindex $slot($number) 2] eq "MY" ? "east" : "west"}]
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [regsub {\[.*} [[$iterm getMTerm] getName] {}]
    set on_link 0
    foreach pattern $flow(link_patterns) {
      if {[string match $pattern $pin]} {
        set on_link 1
      }
    }
    set cells {}
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![[[$load getInst] getMaster] isBlock]} {
          lappend cells [$load getInst]
        }
      }
    } elseif {$pin eq "req_valid"} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend cells [$driver getInst]
        }
      }
    }
    if {$on_link} {
      dict lappend link_clamps $side {*}$cells
    } else {
      lappend channel_clamps {*}$cells
    }
  }
}
# Each side's clamp enable comes from a register of its own in the
# sequencer, through one gate that releases it in test mode. Register and
# gate go with their clamps rather than with the top logic, so the enable
# reaches every clamp of the side early.
proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && ![[[$other getInst] getMaster] isBlock]} {
      return [$other getInst]
    }
  }
  return ""
}

proc enable_registers {clamps} {
  set found {}
  foreach clamp $clamps {
    foreach iterm [$clamp getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set driver [driver_of $iterm]
      if {$driver eq ""} {
        continue
      }
      if {[is_register $driver]} {
        lappend found $driver
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          set register [driver_of $input]
          if {$register ne "" && [is_register $register]} {
            lappend found $driver $register
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

set side_cells [dict create \
  west [lsort -unique [dict get $link_clamps west]] \
  east [lsort -unique [dict get $link_clamps east]] \
  channel [lsort -unique $channel_clamps]]
set side_enables [dict create]
set seen [dict create]
dict for {side clamps} $side_cells {
  set registers [enable_registers $clamps]
  dict set side_enables $side $registers
  foreach inst $registers {
    dict incr seen $inst
  }
}

# A register or gate that serves more than one side stays with the top logic.
# The clamps themselves are set by their pins after the first placement. The
# channel's clamp enable and the group's clock gates get a small region at the
# column gap, above the clock pins of tiles 4 and 7, since the gates' loads
# alone would draw them into the switched rectangle and out to the nearest
# always-on row at the die's edge.
set enables {}
dict for {side clamps} $side_cells {
  set own [lmap inst [dict get $side_enables $side] {
    if {[dict get $seen $inst] > 1} continue
    set inst
  }]
  lappend enables {*}$own
  if {$side eq "channel"} {
    make_region channel_gates $region(channel_gates) [concat $own [cells_matching $flow(clock_gate_cells)]]
  }
}
make_region top_logic $region(top_logic) [lmap inst [cells_matching $flow(top_logic_cells)] {
  if {[lsearch -exact $enables $inst] >= 0} continue
  set inst
}]
make_region ring_master $region(ring_master) [cells_matching $flow(ring_master_cells)]

# PINS
source $::env(FLOW_SETTINGS_DIR)/pins.tcl

# TAPS
tapcell -distance $flow(tap_distance) -tapcell_master $::env(FLOW_TAP) -endcap_master $::env(FLOW_TAP) \
  -halo_width_x $flow(macro_halo) -halo_width_y $flow(macro_halo)

# POWER GRID
source $::env(FLOW_SETTINGS_DIR)/pdn.tcl

# BUMPS
source $::env(FLOW_SETTINGS_DIR)/bumps.tcl

flow_report 2_floorplan
flow_save 2_floorplan
