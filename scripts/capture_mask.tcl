# Timer session of scripts/capture_mask.py for one mode. Every exception command is recorded where it is read,
# and the timer then lists the endpoint of every path that the exception names.

set path_limit 200000

# NETLISTS
foreach lib $::env(MASK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(MASK_TILE_NETLIST)
read_verilog $::env(MASK_TOP_NETLIST)
link_design $::env(MASK_TOP)

set tiles [lsort [lmap inst [get_cells -filter "ref_name == $::env(MASK_TILE)" *] {get_full_name $inst}]]
if {[llength $tiles] == 0} {
  error "no instance of $::env(MASK_TILE) in $::env(MASK_TOP)"
}

# EXCEPTION RECORD
# An execution trace sees each command with its objects already resolved, and the sourced file and line
# that it stands on.
set records {}
set scope ""
proc record_exception {call operation} {
  set file ""
  set line 0
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source"} {
      set file [dict get $frame file]
      set line [dict get $frame line]
      break
    }
  }
  lappend ::records [list [lindex $call 0] $file $line $::scope [lrange $call 1 end]]
}
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
  trace add execution $command enter record_exception
}

# CONSTRAINTS
# The mode's SDC holds for the whole die, and each tile copy reads the tile's exceptions inside itself.
# A constraint that stops its file is a fault of the constraints, reported with the rest.
puts "PHASE constraints"
if {[catch {source $::env(MASK_SDC)} message]} {
  puts "FAULT $::env(MASK_SDC) stops: [string map {"\n" " "} $message]"
}
foreach tile $tiles {
  current_instance $tile
  set scope $tile
  foreach sdc $::env(MASK_TILE_SDC) {
    if {[catch {source $sdc} message]} {
      puts "FAULT $sdc stops in $tile: [string map {"\n" " "} $message]"
    }
  }
  current_instance
  set scope ""
}
puts "PHASE paths"

# CAPTURE POINTS
set path_options {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}
set index 0
foreach record $records {
  lassign $record command file line scope arguments
  puts "EXCEPTION $index $command [expr {$file eq "" ? "-" : $file}] $line [expr {$scope eq "" ? "-" : $scope}]"

  set query {}
  set empty {}
  for {set word 0} {$word < [llength $arguments]} {incr word} {
    set option [lindex $arguments $word]
    if {$option in $path_options} {
      incr word
      set objects [lindex $arguments $word]
      if {[llength $objects] == 0} {
        lappend empty $option
      }
      lappend query $option $objects
    }
  }
  foreach option $empty {
    puts "EMPTY $index $option"
  }

  # Each endpoint is reported once. Paths that an exception makes false are listed as unconstrained.
  if {[llength $empty] == 0} {
    set paths [find_timing_paths {*}$query -path_delay max -unconstrained -group_path_count $path_limit \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $paths] >= $path_limit} {
      error "exception $file:$line reaches $path_limit endpoints or more"
    }
    foreach path $paths {
      set pin [get_property $path endpoint]
      if {[$pin is_top_level_port]} {
        puts "CAPTURE $index port [get_full_name $pin] -"
      } else {
        set inst [$pin instance]
        puts "CAPTURE $index cell [get_full_name $inst] [get_property $inst ref_name]"
      }
    }
  }
  incr index
}
puts "DONE $index"
