# Delay from a tile's clock pin to its registers, from the max_clock_tree_path
# table of its Liberty view at the slew on the pin.
proc tile_insertion {clock slew} {
  set lib [lsearch -inline -glob $::env(FLOW_LIBS) *cru_tile_*.lib]
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$clock\")" $text]
  set arc [string first max_clock_tree_path $text $start]
  if {$start < 0 || $arc < 0
      || ![regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]
      || ![regexp [string map [list @ $template] {lu_table_template\(@\)\s*\{[^\}]*index_1\("([^"]+)"\)}] $text -> index]} {
    error "balance: no max_clock_tree_path for $clock in $lib"
  }
  set index [split $index ,]
  set values [split $values ,]
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Groups of sinks that one delay buffer can move together: each tile clock
# pin alone, and the top's registers by the leaf net that clocks them.
proc balance_groups {clock} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pin [$inst findITerm $clock]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        dict set groups [$inst getName] [list tile [$inst getName]/$clock]
      }
      continue
    }
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [string match ICG* [$master getName]]} {
      continue
    }
    if {[clock_port [$pin getNet]] eq $clock} {
      dict lappend groups [[$pin getNet] getName] [$inst getName]/CLK
    }
  }
  return $groups
}

proc group_arrival {clock members} {
  if {[lindex $members 0] eq "tile"} {
    set pin [get_pins [lindex $members 1]]
    set arrival [get_property $pin arrival_max_rise]
    return [expr {$arrival + [tile_insertion $clock [get_property $pin slew_max_rise]]}]
  }
  set sum 0.0
  foreach name $members {
    set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $members]}]
}

# Every group below the latest one's first arrival by more than the tolerance
# gets one more delay buffer in front of its sinks, placed at their centre,
# until none is.
proc balance_clock {clock buffer tolerance rounds} {
  set groups [balance_groups $clock]
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals [dict create]
    dict for {name members} $groups {
      dict set arrivals $name [group_arrival $clock $members]
    }
    if {$round == 0} {
      set target [tcl::mathfunc::max {*}[dict values $arrivals]]
    }
    set added 0
    dict for {name members} $groups {
      if {$target - [dict get $arrivals $name] <= $tolerance} {
        continue
      }
      # A tile's buffer goes beside the clock buffer that drives its pin,
      # because the tile itself may sit in the switched domain.
      set pins [lrange $members [expr {[lindex $members 0] eq "tile"}] end]
      set places $pins
      if {[lindex $members 0] eq "tile"} {
        set net [[[ord::get_db_block] findInst [lindex [split [lindex $pins 0] /] 0]] findITerm $clock]
        foreach iterm [[$net getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            set places [list [[$iterm getInst] getName]]
          }
        }
      }
      set x 0
      set y 0
      foreach name $places {
        lassign [[[ord::get_db_block] findInst [lindex [split $name /] 0]] getLocation] px py
        incr x $px
        incr y $py
      }
      set micron [[ord::get_db_block] getDbUnitsPerMicron]
      set location [list [expr {double($x) / [llength $places] / $micron}] [expr {double($y) / [llength $places] / $micron}]]
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $pins] -location $location \
        -buffer_name balance_$clock -net_name balance_${clock}_net
      incr added
    }
    set spread [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
    puts [format "balance: %s round %d target %.1f ps spread %.1f ps, %d buffers added" $clock $round $target $spread $added]
    if {$added == 0} {
      return
    }
  }
  error "balance: $clock not balanced within $rounds rounds"
}

# Delay buffers at the clock pin of every tile whose registers land more than
# the tolerance before the mean arrival at the top's registers, which the port
# budgets count from. A new buffer goes beside the one that drives the pin.
proc land_tiles {clock buffer tolerance limit} {
  set reference [mean_clock_arrival $clock]
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  dict for {name members} [balance_groups $clock] {
    if {[lindex $members 0] ne "tile"} {
      continue
    }
    set pin [lindex $members 1]
    set added 0
    while {$reference - [group_arrival $clock $members] > $tolerance} {
      if {$added == $limit} {
        error "balance: $name still lands [format %.1f [expr {$reference - [group_arrival $clock $members]}]] ps early after $limit buffers"
      }
      set driver ""
      foreach iterm [[[[$block findInst $name] findITerm $clock] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      lassign [$driver getLocation] x y
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $pin] \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name land_$clock -net_name land_${clock}_net
      incr added
    }
    puts [format "balance: %s %s lands %.1f ps from the mean arrival %.1f ps, %d buffers added" \
      $name $clock [expr {[group_arrival $clock $members] - $reference}] $reference $added]
  }
}

# Worst setup slack of the paths that start at the given ports, or that pass
# the given pins, in ps; an empty string where no path is timed.
proc worst_setup {args} {
  set path [lindex [find_timing_paths -path_delay max {*}$args -group_path_count 1] 0]
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}

# Delay buffers at the clock pin of every tile whose port links, timed through
# its view, keep less setup than the target, while its outputs keep at least
# the floor before each buffer. The view hides what the die's own timing
# through the tile's cells sees: the top's tree to the tile pin derated early
# and late, the mean arrival of all the die's registers as the ports'
# reference, and the slew from the top's wire at the tile's input buffers.
proc land_links {clock buffer ports target floor limit} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  dict for {name members} [balance_groups $clock] {
    if {[lindex $members 0] ne "tile"} {
      continue
    }
    set pin [lindex $members 1]
    set inputs [get_pins $name/* -filter "direction == input"]
    set outputs [get_pins $name/* -filter "direction == output"]
    set before [worst_setup -from $ports -to $inputs]
    if {$before eq ""} {
      continue
    }
    set added 0
    while {[set links [worst_setup -from $ports -to $inputs]] < $target} {
      set out [worst_setup -through $outputs]
      if {$added == $limit || ($out ne "" && $out < $floor)} {
        break
      }
      set driver ""
      foreach iterm [[[[$block findInst $name] findITerm $clock] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      lassign [$driver getLocation] x y
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $pin] \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name link_$clock -net_name link_${clock}_net
      incr added
    }
    set out [worst_setup -through $outputs]
    puts [format "landing: %s port links %.1f ps, %.1f ps after %d buffers; outputs %s ps" \
      $name $before $links $added [expr {$out eq "" ? "untimed" : [format %.1f $out]}]]
  }
}
