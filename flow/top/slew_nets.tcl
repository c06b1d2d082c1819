# Nets whose slew breaks the limit on the present parasitics are repaired
# with every other signal net held as it is. A net that crosses a tile, where
# no buffer can stand, may still miss, and its driving buffer then takes the
# strongest size.
proc slew_violators {} {
  set block [ord::get_db_block]
  with_output_to_variable report {report_check_types -max_slew -violators}
  set nets {}
  foreach {-> pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $report] {
    set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  return [lsort -unique $nets]
}

proc repair_slew_nets {strongest} {
  set block [ord::get_db_block]
  set nets [slew_violators]
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && [lsearch -exact $nets $net] < 0} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  repair_design
  foreach net $held {
    $net setDoNotTouch 0
  }

  set upsized 0
  foreach net [slew_violators] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        replace_cell [get_cells [$inst getName]] $strongest
        incr upsized
      }
    }
  }
  puts "slew: [llength $nets] nets over the slew limit repaired, $upsized drivers upsized"
}
