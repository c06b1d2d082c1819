# SUPPLY NETS
# Every top cell and tiles 0 to 3 are on VDD. Tiles 4 to 7 take VDD_SW on
# their VDD pins, and VSS is shared.
set switched_names {}
foreach number $switched_tiles {
  set name [[dict get $tiles $number] getName]
  lappend switched_names $name
  add_global_connection -net VDD_SW -inst_pattern "^${name}$" -pin_pattern {^VDD$} -power
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# DOMAINS
# The switched domain is the switched rectangle. Its grid carries VDD_SW, and
# the always-on grid stops at its edge.
set_voltage_domain -name CORE -power VDD -ground VSS
create_voltage_domain PD_SW -area $switched_box
set_voltage_domain -name PD_SW -region PD_SW -power VDD_SW -ground VSS

# ALWAYS-ON GRID
# Rails on M1 and M2 reach the M7 straps through via stacks, which leaves M3
# to M6 free for signals in the channels and margins. The stacks take the
# wider cut pitch too, because the kit's deck wants 45 nm between V6 cuts
# where the LEF allows 34 (38,506 markers at sign-off without it).
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width $flow(rail_width) -followpins
add_pdn_stripe -grid top -layer M2 -width $flow(rail_width) -followpins
add_pdn_stripe -grid top -layer M7 -width $flow(m7_width) -spacing $flow(m7_spacing) \
  -pitch $flow(m7_pitch) -offset $flow(m7_offset)
# The west margin's pair of the regular pitch lies 7 um from the margin's row
# ends beside the tiles, where the port and hold buffers of the west links
# draw most. A pair of its own stands at those row ends.
add_pdn_stripe -grid top -layer M7 -width $flow(m7_width) -spacing $flow(m7_spacing) \
  -pitch $flow(m7_pitch) -offset $flow(m7_west_offset) -number_of_straps 1
add_pdn_stripe -grid top -layer M8 -width $flow(m8_width) -spacing $flow(m8_spacing) \
  -pitch $flow(m8_pitch) -offset $flow(m8_offset)
add_pdn_stripe -grid top -layer M8 -width $flow(m8_margin_width) -spacing $flow(m8_margin_spacing) \
  -pitch $flow(m8_pitch) -offset $flow(m8_margin_offset) -number_of_straps 1
add_pdn_stripe -grid top -layer M9 -width $flow(m9_width) -spacing $flow(m9_spacing) \
  -pitch $flow(m9_pitch) -offset $flow(m9_offset)
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch $flow(v6_cut_pitch)
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $flow(v8_cut_pitch)

# SWITCHED GRID
# Offsets count from the domain's corner, so they are shifted to put every
# strap on the always-on grid's lines.
set core [$block getCoreArea]
lassign $switched_box switched_x switched_y
set shift_x [expr {double([$core xMin]) / $micron - $switched_x}]
set shift_y [expr {double([$core yMin]) / $micron - $switched_y}]
proc aligned {offset shift pitch} {
  return [expr {fmod(fmod($offset + $shift, $pitch) + $pitch, $pitch)}]
}
define_pdn_grid -name switched -voltage_domains PD_SW
add_pdn_stripe -grid switched -layer M7 -width $flow(m7_width) -spacing $flow(m7_spacing) \
  -pitch $flow(m7_pitch) -offset [aligned $flow(m7_offset) $shift_x $flow(m7_pitch)]
add_pdn_stripe -grid switched -layer M8 -width $flow(m8_width) -spacing $flow(m8_spacing) \
  -pitch $flow(m8_pitch) -offset [aligned $flow(m8_offset) $shift_y $flow(m8_pitch)]
add_pdn_stripe -grid switched -layer M9 -width $flow(m9_width) -spacing $flow(m9_spacing) \
  -pitch $flow(m9_pitch) -offset [aligned $flow(m9_offset) $shift_x $flow(m9_pitch)]
add_pdn_connect -grid switched -layers {M7 M8}
add_pdn_connect -grid switched -layers {M8 M9} -cut_pitch $flow(v8_cut_pitch)

# TILES
# The tiles' M6 straps are their supply pins, and the M7 straps above land on
# them.
set always_on_names {}
dict for {number inst} $tiles {
  if {[lsearch -exact $switched_names [$inst getName]] < 0} {
    lappend always_on_names [$inst getName]
  }
}
define_pdn_grid -macro -name tiles_on -instances $always_on_names -voltage_domains CORE \
  -grid_over_boundary
add_pdn_connect -grid tiles_on -layers {M6 M7} -cut_pitch $flow(v6_cut_pitch)
define_pdn_grid -macro -name tiles_switched -instances $switched_names -voltage_domains PD_SW \
  -grid_over_boundary
add_pdn_connect -grid tiles_switched -layers {M6 M7} -cut_pitch $flow(v6_cut_pitch)

pdngen

# SHARED GROUND
# Each domain's grid stops at the domain's edge, which leaves the switched VSS
# straps apart from the rest. Every M8 and M9 VSS strap is continued across
# the gap to the next strap on its line.
proc join_straps {net layer} {
  set lines [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {[[$box getTechLayer] getDirection] eq "HORIZONTAL"} {
        dict lappend lines [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
      } else {
        dict lappend lines [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set joined 0
  dict for {across spans} $lines {
    lassign $across low high
    set spans [lsort -integer -index 0 $spans]
    for {set index 1} {$index < [llength $spans]} {incr index} {
      set end [lindex $spans [expr {$index - 1}] 1]
      set start [lindex $spans $index 0]
      if {$start <= $end} {
        continue
      }
      if {[$tech_layer getDirection] eq "HORIZONTAL"} {
        odb::dbSBox_create $swire $tech_layer $end $low $start $high STRIPE
      } else {
        odb::dbSBox_create $swire $tech_layer $low $end $high $start STRIPE
      }
      incr joined
    }
  }
  puts "pdn: $joined gaps joined on $layer of [$net getName]"
}

set ground [$block findNet VSS]
join_straps $ground M8
join_straps $ground M9
