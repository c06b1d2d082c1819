# Threads the top's own scan flops of one clock behind the last tile of a
# chain: from that tile's scan output pin, nearest flop first, to the chain's
# scan output port. The tile chains ahead of them stay as the RTL wired them,
# so every tile input is driven as in the RTL and only the scan output port
# is rewired.
proc top_scan_stitch {clock tile pin port} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL" || [$scan_in getNet] ne "NULL"} {
      continue
    }
    if {[clock_port [[$inst findITerm CLK] getNet]] eq $clock} {
      lappend flops $inst
    }
  }
  if {[llength $flops] == 0} {
    error "scan: no top flop on $clock"
  }

  # Placement may have buffered the tile's scan output on its way to the
  # port. Those buffers are found here and removed once the port is rewired.
  set bterm [$block findBTerm $port]
  set tile_pin [[$block findInst $tile] findITerm $pin]
  set port_net [$tile_pin getNet]
  set net [$bterm getNet]
  set buffers {}
  while {$net ne $port_net} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]] || [llength $buffers] > 16} {
      error "scan: $tile/$pin does not drive $port"
    }
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }

  set box [$tile_pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set previous $port_net
  set left $flops
  while {[llength $left] > 0} {
    set best -1
    set best_distance 0
    set index 0
    foreach inst $left {
      lassign [$inst getLocation] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $left $best]
    set left [lreplace $left $best $best]
    lassign [$inst getLocation] x y
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst QN]
  }
  $bterm disconnect
  $bterm connect $previous
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  puts "scan: $tile/$pin to $port on $clock, [llength $flops] top flops"
}

proc scan_check_left {} {
  set left 0
  foreach inst [[ord::get_db_block] getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in ne "NULL" && [$scan_in getNet] eq "NULL"} {
      incr left
    }
  }
  if {$left > 0} {
    error "scan: $left scan flops belong to no chain"
  }
}
