set_thread_count $::env(FLOW_THREADS)
set report $::env(IR_REPORT)
file delete -force $report

foreach name {IR_DEF IR_POWER IR_TILE_REPORT IR_SOURCES FLOW_RC} {
  if {![file isfile $::env($name)]} {
    error "ir: $name $::env($name) is missing"
  }
}

# LAYOUT
# No Liberty is read. Every power is given below, and without a timing
# corner the solver takes the layers' own resistances set here.
read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_CELL_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]

# LAYER RESISTANCE
# The kit's technology LEF gives no layer a resistance. The platform's RC
# settings give kilohms per micron of a minimum-width wire, and per cut, which
# become ohms per square and per cut here. Those settings stop at M7 and V8,
# so M8, M9 and the bumps' Pad layer take M7's resistance per square, which is
# conservative for the thicker top layers, and V9 takes V8's.
set tech [ord::get_db_tech]
set micron [$tech getDbUnitsPerMicron]
set handle [open $::env(FLOW_RC)]
set settings [read $handle]
close $handle
set ohms [dict create]
foreach {-> kind name value} [regexp -all -inline -- {set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $settings] {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "ir: $::env(FLOW_RC) names no layer $name of the kit"
  }
  if {$kind eq "layer"} {
    set value [expr {1000.0 * $value * [$layer getWidth] / $micron}]
  } else {
    set value [expr {1000.0 * $value}]
  }
  dict set ohms $name $value
}
foreach name {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {![dict exists $ohms $name]} {
    error "ir: no resistance for $name in $::env(FLOW_RC)"
  }
}
dict set ohms M8 [dict get $ohms M7]
dict set ohms M9 [dict get $ohms M7]
dict set ohms V9 [dict get $ohms V8]
dict set ohms Pad [dict get $ohms M7]
dict for {name value} $ohms {
  [$tech findLayer $name] setResistance $value
}

# POWER
# Every instance takes its power from the sign-off run's full-load workload.
# The switched tiles draw nothing, since VDD_SW is off, and neither do the
# clock tree branches behind the switched group's clock gates, whose clocks
# are stopped.
set handle [open $::env(IR_POWER)]
gets $handle header
if {[lindex [split $header \t] 0] ne "instance" || [lsearch [split $header \t] total_w] < 0} {
  error "ir: $::env(IR_POWER) has no instance and total_w columns"
}
set total_column [lsearch [split $header \t] total_w]
set watts [dict create]
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  dict set watts [lindex $fields 0] [lindex $fields $total_column]
}
close $handle

set switched_off {}
foreach number $::env(IR_SWITCHED_TILES) {
  lappend switched_off u_tile$number
}
set gated_nets {}
foreach gate $::env(IR_SWITCHED_GATES) {
  set inst [$block findInst $gate]
  if {$inst eq "NULL"} {
    error "ir: no clock gate $gate"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend gated_nets [$iterm getNet]
    }
  }
}

# The cells behind a gate are found by following its clock net down through
# the buffers of the tree.
set stopped [dict create]
while {[llength $gated_nets] > 0} {
  set net [lindex $gated_nets 0]
  set gated_nets [lrange $gated_nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![[$inst getMaster] isBlock] && ![dict exists $stopped [$inst getName]]} {
      dict set stopped [$inst getName] 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend gated_nets [$out getNet]
        }
      }
    }
  }
}

# The tiles stand in the sign-off run's table with no power of their own, and
# each copy counts with the power of the tile's own sign-off run.
package require json
set handle [open $::env(IR_TILE_REPORT)]
set tile_report [json::json2dict [read $handle]]
close $handle
if {![dict exists $tile_report figures power_mw]} {
  error "ir: $::env(IR_TILE_REPORT) has no power_mw"
}
set tile_watts [expr {[dict get $tile_report figures power_mw] / 1000.0}]

set missing {}
set on_vdd 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set power_net ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      set power_net [[$iterm getNet] getName]
    }
  }
  if {$power_net ne "VDD"} {
    continue
  }
  if {[lsearch -exact $switched_off $name] >= 0 || [dict exists $stopped [$inst getName]]} {
    set power 0.0
  } elseif {[[$inst getMaster] isBlock]} {
    set power $tile_watts
  } elseif {[dict exists $watts $name]} {
    set power [dict get $watts $name]
  } else {
    lappend missing $name
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set on_vdd [expr {$on_vdd + $power}]
}
if {[llength $missing] > 0} {
  error "ir: [llength $missing] instances on VDD have no power in $::env(IR_POWER), first [lrange $missing 0 4]"
}

# DROP
# The bumps feed VDD at their source points, and the drop is read from the
# lowest voltage at any instance pin.
# The solver feeds a net on the kit's top layer (Pad), above the M9 mesh. In
# this session alone each source point gets a Pad landing of the point's size,
# with V9 cuts over all of it as under a bump. One cut a point put 6.3 ohm in
# series with each point, which more than doubled the drop. The floorplan's
# list gives place and size, and the solver also wants the voltage on every
# line.
set volts $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VDD -voltage $volts
set sources [file rootname $report]_VDD.vsrc
set handle [open $::env(IR_SOURCES)]
set out [open $sources w]
set points 0
while {[gets $handle line] >= 0} {
  if {[llength [split $line ,]] != 3} {
    error "ir: $::env(IR_SOURCES) holds a line that is not x, y and size: $line"
  }
  puts $out "$line, $volts"
  incr points
}
close $handle
close $out
if {$points == 0} {
  error "ir: $::env(IR_SOURCES) holds no source"
}
set pads [odb::dbSWire_create [$block findNet VDD] ROUTED]
set cut [$tech findVia $::env(IR_PAD_VIA)]
if {$cut eq "NULL"} {
  error "ir: the kit has no via $::env(IR_PAD_VIA)"
}
set cut_size 0
foreach box [$cut getBoxes] {
  if {[[$box getTechLayer] getType] eq "CUT"} {
    set cut_size [$box getDX]
    set cut_spacing [[$box getTechLayer] getSpacing]
  }
}
if {$cut_size == 0} {
  error "ir: $::env(IR_PAD_VIA) has no cut"
}
set cut_pitch [expr {$cut_size + $cut_spacing}]
set pad_layer [$tech findLayer Pad]
set cuts 0
set handle [open $::env(IR_SOURCES)]
while {[gets $handle line] >= 0} {
  lassign [split $line ,] x y size
  set x [expr {round($x * $micron)}]
  set y [expr {round($y * $micron)}]
  set half [expr {round($size * $micron / 2.0)}]
  odb::dbSBox_create $pads $pad_layer [expr {$x - $half}] [expr {$y - $half}] \
    [expr {$x + $half}] [expr {$y + $half}] STRIPE
  set count [expr {max(1, (2 * $half - $cut_size) / $cut_pitch + 1)}]
  set first [expr {-($count - 1) * $cut_pitch / 2}]
  for {set row 0} {$row < $count} {incr row} {
    for {set column 0} {$column < $count} {incr column} {
      odb::dbSBox_create $pads $cut [expr {$x + $first + $column * $cut_pitch}] \
        [expr {$y + $first + $row * $cut_pitch}] STRIPE
      incr cuts
    }
  }
}
close $handle
puts "ir: $points source points, [expr {$cuts / $points}] V9 cuts each"
set voltages [file rootname $report]_VDD.csv
analyze_power_grid -net VDD -vsrc $sources -voltage_file $voltages \
  -error_file [file rootname $report]_VDD_errors.txt

set handle [open $voltages]
set lowest $volts
set pins 0
while {[gets $handle line] >= 0} {
  set value [lindex [split $line ,] end]
  if {[string is double -strict $value]} {
    set lowest [expr {min($lowest, $value)}]
    incr pins
  }
}
close $handle
if {$pins == 0} {
  error "ir: $voltages holds no pin voltage"
}
set drop [expr {$volts - $lowest}]
set percent [expr {100.0 * $drop / $volts}]
set limit $::env(IR_LIMIT_PCT)
set verdict [expr {$percent <= $limit ? "PASS" : "FAIL"}]

set out [open $report w]
puts $out [format "vdd_power_mw %.3f" [expr {1000.0 * $on_vdd}]]
puts $out "stopped_clock_cells [dict size $stopped]"
puts $out "pins $pins"
puts $out [format "ir_drop_mv %.2f" [expr {1000.0 * $drop}]]
puts $out [format "ir_drop_pct %.3f" $percent]
puts $out "limit_pct $limit"
puts $out "$verdict VDD with VDD_SW off"
close $out
puts [format "ir: VDD with VDD_SW off, %.3f mW on VDD, drop %.2f mV (%.3f%%, limit %s%%): %s" \
  [expr {1000.0 * $on_vdd}] [expr {1000.0 * $drop}] $percent $limit $verdict]
if {$verdict ne "PASS"} {
  exit 1
}
