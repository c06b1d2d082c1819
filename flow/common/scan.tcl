proc scan_swap {flop twin exclude enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable] getNet]
  set swapped 0
  set skipped 0
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![regexp $flop $cell]} {
      continue
    }
    set name [$inst getName]
    if {[regexp $exclude $name]} {
      incr skipped
      continue
    }
    set master [$db findMaster [regsub $flop $cell $twin]]
    if {$master eq "NULL"} {
      error "scan: no scan twin of $cell"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }

    # The twin keeps the flop's name, so sign-off still pairs it with the RTL.
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped, $skipped synchronizer flops left"
  return $swapped
}

# Follows a clock pin back through buffers and gates to the port that drives it.
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"
              && [[$input getNet] getSigType] ne "POWER" && [[$input getNet] getSigType] ne "GROUND"} {
            if {$next eq "NULL" || [[$input getMTerm] getName] in {CLK A}} {
              set next [$input getNet]
            }
          }
        }
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Orders a clock's flops in a snake over bands of the placement. The band
# height that balances the wire along and across the bands is
# sqrt(3 * area / flops).
proc scan_snake {flops} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]
  set band [expr {max(1, int(sqrt(3.0 * $width * $height / [llength $flops])))}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {($y - $bottom) / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# A clock with several chains has its flops cut into strips of equal count
# across the longer side of their area, one strip per chain in the order
# given, and each strip is snaked on its own.
proc scan_stitch {chains} {
  set block [ord::get_db_block]
  set by_clock [dict create]
  foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL" || [$scan_in getNet] ne "NULL"} {
      continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    dict lappend by_clock $clock [list $inst $x $y]
  }

  set counts [dict create]
  foreach chain $chains {
    dict incr counts [lindex $chain 0]
  }
  set strips [dict create]
  dict for {clock pieces} $counts {
    if {![dict exists $by_clock $clock]} {
      error "scan: no scan flop on $clock"
    }
    set flops [dict get $by_clock $clock]
    dict unset by_clock $clock
    set xs [lmap flop $flops {lindex $flop 1}]
    set ys [lmap flop $flops {lindex $flop 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set flops [lsort -integer -index [expr {$wide ? 1 : 2}] $flops]
    set count [llength $flops]
    set first 0
    for {set piece 0} {$piece < $pieces} {incr piece} {
      set last [expr {($piece + 1) * $count / $pieces}]
      dict lappend strips $clock [lrange $flops $first [expr {$last - 1}]]
      set first $last
    }
  }

  foreach chain $chains {
    lassign $chain clock scan_in scan_out
    set ordered [scan_snake [lindex [dict get $strips $clock] 0]]
    dict set strips $clock [lrange [dict get $strips $clock] 1 end]

    # The scan twins have only QN, so the chain inverts at every flop.
    set previous [[$block findBTerm $scan_in] getNet]
    foreach inst $ordered {
      [$inst findITerm SI] connect $previous
      set previous [output_net $block $inst QN]
    }

    # The RTL ties the scan output low: the tie cell goes and the last flop drives it.
    set port [$block findBTerm $scan_out]
    set tied [$port getNet]
    foreach iterm [$tied getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    $port connect $previous
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
    puts "scan: chain $scan_in to $scan_out on $clock, [llength $ordered] flops"
  }

  if {[dict size $by_clock] > 0} {
    dict for {clock flops} $by_clock {
      puts "scan: [llength $flops] flops on '$clock' belong to no chain"
    }
    error "scan: flops left outside the chains"
  }
}
