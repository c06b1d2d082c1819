source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_SETTINGS_DIR)/scan_stitch.tcl

read_db $build/3_scan.odb
flow_timing
set_wire_rc -signal -layers $flow(signal_rc_layers)

# SWITCHED OUTPUTS
# A buffer between a switched tile's output and its clamp would sit on VDD
# with a floating input while VDD_SW is off, so these nets stay bare wires and
# no repair may buffer them.
set block [ord::get_db_block]
set switched {}
foreach inst [$block getInsts] {
  set supply [$inst findITerm VDD]
  if {[[$inst getMaster] isBlock] && $supply ne "NULL" && [[$supply getNet] getName] eq "VDD_SW"} {
    lappend switched $inst
  }
}
set bare 0
foreach tile $switched {
  foreach iterm [$tile getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
      incr bare
    }
  }
}
puts "place: $bare outputs of the switched tiles run bare to their clamps"

# BROADCAST OVER COLUMN 0
# A broadcast bit lands at the same place on every tile of column 0, so one
# M7 trunk over the column serves them all. The column's loads of each bit get
# their own buffer east of the column, beside each channel above the switched
# rectangle in turn, before the first placement builds trees of its own. Those
# had clustered the branches for tiles 4 to 7 along the top of the rectangle
# and overfilled the channel above tile 4.
set switched_top 0
foreach tile $switched {
  set switched_top [expr {max($switched_top, [[$tile getBBox] yMax])}]
}
set column_x ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ($column_x eq "" || [[$inst getBBox] xMin] < $column_x)} {
    set column_x [[$inst getBBox] xMin]
  }
}
set column {}
foreach inst [$block getInsts] {
  set outline [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$outline xMin] == $column_x} {
    lappend column [list [$outline yMin] [$outline yMax] [$outline xMax]]
  }
}
set column [lsort -integer -index 0 $column]
set column_east [lindex $column 0 2]
set channels {}
foreach lower [lrange $column 0 end-1] upper [lrange $column 1 end] {
  if {[lindex $lower 1] >= $switched_top} {
    lappend channels [expr {([lindex $lower 1] + [lindex $upper 0]) / 2}]
  }
}
set branches {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set west {}
  set east 0
  set broadcast 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [$iterm getBBox]
    if {[$pin xMax] > $column_east} {
      incr east
      continue
    }
    lappend west [$inst getName]/[[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock] && [string match $flow(broadcast_pins) [[$iterm getMTerm] getName]]} {
      incr broadcast
      set along [$pin xMin]
    }
  }
  if {$broadcast > 1 && $east > 0} {
    lappend branches [list $along $west]
  }
}
set index 0
set dbu [$block getDbUnitsPerMicron]
set broadcast_buffers {}
foreach branch [lsort -integer -index 0 $branches] {
  set x [expr {double($column_east) / $dbu + $flow(macro_halo)}]
  set y [expr {double([lindex $channels [expr {$index % [llength $channels]}]]) / $dbu}]
  set buffer [insert_buffer -buffer_cell $flow(reach_buffer) -load_pins [get_pins [lindex $branch 1]] \
    -location [list $x $y] -buffer_name broadcast -net_name broadcast_net]
  lappend broadcast_buffers [$block findInst [get_full_name $buffer]]
  incr index
}
foreach buffer $broadcast_buffers {
  $buffer setPlacementStatus FIRM
}
puts "place: [llength $broadcast_buffers] broadcast bits take a buffer for column 0, over [llength $channels] channels"

# FIRST PLACEMENT
# Only the top's own cells move. The tiles are fixed, and the channel's
# clamps, the collect register, the sequencer and the ring master keep to
# their regions.
global_placement -timing_driven -density $flow(place_density)

# CLAMPS BY THEIR PINS
# Each clamp of a switched tile's output is set just outside the tile, across
# the edge from its pin, so the bare wire to it stays short. A pin on a north
# edge gets its clamp straight above the switched rectangle, which for tiles 5
# and 6 is over tile 4 or 7. The clamps are then legalized and kept there,
# together with the broadcast buffers.
set halo [expr {round($flow(macro_halo) * [$block getDbUnitsPerMicron])}]
set clamps {}
foreach tile $switched {
  set outline [$tile getBBox]
  foreach iterm [$tile getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gaps [dict create \
      west [expr {$x - [$outline xMin]}] east [expr {[$outline xMax] - $x}] \
      south [expr {$y - [$outline yMin]}] north [expr {[$outline yMax] - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    foreach load [[$iterm getNet] getITerms] {
      set clamp [$load getInst]
      if {[$load isOutputSignal] || [[$clamp getMaster] isBlock]} {
        continue
      }
      set width [[$clamp getMaster] getWidth]
      switch $edge {
        west {set x [expr {[$outline xMin] - $halo - $width}]}
        east {set x [expr {[$outline xMax] + $halo}]}
        default {set y [expr {$switched_top + $halo}]}
      }
      $clamp setLocation [expr {int($x)}] [expr {int($y)}]
      $clamp setPlacementStatus PLACED
      lappend clamps $clamp
    }
  }
}
foreach buffer $broadcast_buffers {
  $buffer setPlacementStatus PLACED
}
detailed_placement
foreach clamp [lsort -unique $clamps] {
  $clamp setPlacementStatus FIRM
}
foreach buffer $broadcast_buffers {
  $buffer setPlacementStatus FIRM
}
puts "place: [llength [lsort -unique $clamps]] clamps set by their pins"

# INPUTS ACROSS THE SWITCHED CHANNEL
# Tiles 5 and 6 face the channel inside the switched rectangle, where no cell
# may stand. A repeater that repair wants on the way to one of their north
# pins is legalized out to the die's south edge, and the reset into tile 5
# took such a 235 um detour. Each of these pins therefore gets its own buffer
# straight above the rectangle, and the wire from it to the pin stays bare.
set reached {}
foreach tile $switched {
  set outline [$tile getBBox]
  if {[$outline yMax] >= $switched_top} {
    continue
  }
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$outline yMax] - [$pin yMax] > [$pin yMax] - [$pin yMin]} {
      continue
    }
    # Clock pins are left to the clock tree, which balances them.
    set name [$tile getName]/[[$iterm getMTerm] getName]
    if {[get_property [get_pins $name] is_clock]} {
      continue
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL" || [regexp {^TIE} [[$driver getMaster] getName]]} {
      continue
    }
    set x [expr {double([$pin xMin] + [$pin xMax]) / 2 / [$block getDbUnitsPerMicron]}]
    set y [expr {double($switched_top + $halo) / [$block getDbUnitsPerMicron]}]
    set buffer [insert_buffer -buffer_cell $flow(reach_buffer) -load_pins [get_pins $name] \
      -location [list $x $y] -buffer_name reach -net_name reach_net]
    lappend reached [$block findInst [get_full_name $buffer]]
    $net setDoNotTouch 0
    [$iterm getNet] setDoNotTouch 1
  }
}
detailed_placement
foreach buffer $reached {
  $buffer setPlacementStatus FIRM
}
puts "place: [llength $reached] inputs of tiles across the switched channel buffered above it"

# SCAN STITCH
foreach chain $flow(scan_chains) {
  top_scan_stitch {*}$chain
}
scan_check_left

# PORT BUFFERS
# Every port that switches gets its own buffer beside its pin, the port links
# of the tiles included, so the tiles' pins see the top's drive and load.
buffer_ports -buffer_cell $flow(port_buffer)

# PORT-LINK HOLD DELAY
# A port link on the west edge reaches its tile through the port buffer and
# about 12 um of wire, yet at FF the tile's hold view wants its data held up
# to about 40 ps past the clock edge at the register that the input delays
# count from. The hold repair at FF cannot serve these links, because their
# setup slack there lies below its setup guard. Each link therefore gets a
# fixed delay buffer behind its port buffer, held from repair, which spends
# part of the 100 ps that the tile's input budget leaves the top for its wire.
set delayed 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set link 0
  foreach pattern $flow(link_patterns) {
    if {[string match $pattern $port]} {
      set link 1
    }
  }
  if {!$link || [$bterm getIoType] ne "INPUT" || [[$bterm getBBox] xMin] > 0} {
    continue
  }
  set port_buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq ""} {
    continue
  }
  set tile_pins {}
  set other 0
  foreach iterm [[[$port_buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend tile_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    } else {
      incr other
    }
  }
  if {[llength $tile_pins] == 0 || $other > 0} {
    continue
  }
  lassign [$port_buffer getLocation] x y
  set buffer [insert_buffer -buffer_cell $flow(link_hold_buffer) -load_pins [get_pins $tile_pins] \
    -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
    -buffer_name link_delay -net_name link_delay_net]
  [$block findInst [get_full_name $buffer]] setDoNotTouch 1
  incr delayed
}
puts "place: $delayed port links on the west edge take a fixed delay buffer"

# PLACEMENT WITH THE CHAINS
global_placement -timing_driven -incremental -density $flow(place_density)

# DESIGN RULES
# The fan-out limit also builds the broadcast's buffer trees from the collect
# register to the eight tiles, and the tree of the shift enable.
estimate_parasitics -placement
set_max_fanout $flow(max_fanout) [current_design]
repair_design -case_ports

# TEST INPUT TREES
# Case analysis holds the shift enable and test mode constant, so repair sees
# no slew on their nets, which run from the north edge to the clamps on
# three sides. Their trees get repeaters by length in a repair of their own,
# with every other net held as it is.
proc test_nets {ports} {
  set block [ord::get_db_block]
  set found {}
  set next [lmap port $ports {[$block findBTerm $port] getNet}]
  while {[llength $next] > 0} {
    set net [lindex $next 0]
    set next [lrange $next 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

set free [test_nets $flow(test_inputs)]
set held {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && [lsearch -exact $free $net] < 0} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_design -case_ports -max_wire_length $flow(test_wire_length)
foreach net $held {
  $net setDoNotTouch 0
}
puts "place: [llength $free] nets of the test inputs repaired by length"
global_connect

estimate_parasitics -placement
flow_report 4_place_global
flow_save 4_place_global
