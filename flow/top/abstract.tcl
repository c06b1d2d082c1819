source $::env(FLOW_COMMON)/load.tcl
source $build/geometry.tcl

read_db $build/$design.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]

# SUPPLY PINS
# The chip joins the top's grid on the M8 and M9 mesh alone, so each supply becomes one pin made of its
# straps on those layers, and its rails, lower straps and vias stay out of the abstract.
set supply_layers {M8 M9}
foreach name {VDD VDD_SW VSS} {
  set net [$block findNet $name]
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in $supply_layers} {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbSWire_destroy $swire
  }
  if {[llength $boxes] == 0} {
    error "abstract: $name has no strap on $supply_layers"
  }
  set term [odb::dbBTerm_create $net $name]
  $term setSigType [$net getSigType]
  $term setIoType INOUT
  set pin [odb::dbBPin_create $term]
  foreach box $boxes {
    odb::dbBox_create $pin {*}$box
  }
  $pin setPlacementStatus FIRM
  puts "abstract: $name pin of [llength $boxes] straps on $supply_layers"
}

# OBSTRUCTIONS
# The floorplan blocks the notch on every layer for the router, and the abstract's writer would block it again
# from a die that is not a rectangle. The chip needs the reverse: the L-shaped die blocked on every routing
# layer up to the top's highest signal layer, and the notch left free. So the notch's obstructions are
# removed, the session's die becomes the bounding rectangle, and two rectangles on each layer cover the die.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

lassign $notch notch_x notch_y die_x die_y
$block setDieArea [odb::new_Rect 0 0 [expr {round($die_x * $micron)}] [expr {round($die_y * $micron)}]]
set legs [list [list 0 0 $die_x $notch_y] [list 0 $notch_y $notch_x $die_y]]
set top_level [[$tech findLayer $flow(max_layer)] getRoutingLevel]
set blocked {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
    continue
  }
  foreach leg $legs {
    lassign [lmap value $leg {expr {round($value * $micron)}}] x1 y1 x2 y2
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
  }
  lappend blocked [$layer getName]
}
puts "abstract: die blocked on $blocked, notch $notch free"

write_abstract_lef $::env(FLOW_HANDOFF)/$design.lef
