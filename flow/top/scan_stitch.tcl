# Threads the top's own scan flops of one clock behind the tile chains that
# end in the top. Each end is a tile's scan output pin and the chain's scan
# output port. The flops are shared out evenly over the ends, nearest pin
# first, and each end's share is then ordered from its pin, nearest flop
# first. The tile chains ahead of them stay as the RTL wired them, so every
# tile input is driven as in the RTL and only the scan output ports are
# rewired.
proc top_scan_stitch {clock ends} {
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

  # SHARE BY DISTANCE
  set count [llength $flops]
  set pieces [llength $ends]
  set pairs {}
  set end 0
  foreach chain_end $ends {
    lassign $chain_end tile pin port
    set box [[[$block findInst $tile] findITerm $pin] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict set start $end [list $pin_x $pin_y]
    dict set room $end [expr {($end + 1) * $count / $pieces - $end * $count / $pieces}]
    dict set share $end {}
    foreach inst $flops {
      lassign [$inst getLocation] x y
      lappend pairs [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $end $inst]
    }
    incr end
  }
  set taken [dict create]
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance end inst
    if {[dict exists $taken $inst] || [dict get $room $end] == 0} {
      continue
    }
    dict set taken $inst $end
    dict incr room $end -1
    dict lappend share $end $inst
  }

  set end 0
  foreach chain_end $ends {
    lassign $chain_end tile pin port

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

    # NEAREST FLOP FIRST
    lassign [dict get $start $end] x y
    set previous $port_net
    set left [dict get $share $end]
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

    # Synthesis named the tile's net after the port, and a net of a port's
    # name that the port no longer drives is written out under a new name.
    if {[$port_net getName] eq $port} {
      $port_net rename "${tile}_[string map {[ _ ] {}} $pin]"
    }
    foreach buffer $buffers {
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
    }
    puts "scan: $tile/$pin to $port on $clock, [llength [dict get $share $end]] top flops"
    incr end
  }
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
