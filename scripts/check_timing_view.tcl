# Run as: VIEW_LIBERTY=FILE VIEW_CELL=NAME [VIEW_UNTIMED=PATTERNS] [VIEW_LEF=FILE] sta -no_init -no_splash -exit scripts/check_timing_view.tcl
# Exit 1 is a failed view, and exit 2 a view that could not be judged.

proc fail_to_run {message} {
  puts "ERROR cannot run: $message"
  exit 2
}

proc check_view {} {
  foreach name {VIEW_LIBERTY VIEW_CELL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail_to_run "$name is not set"
    }
  }
  set liberty $::env(VIEW_LIBERTY)
  set cell_name $::env(VIEW_CELL)
  set untimed [expr {[info exists ::env(VIEW_UNTIMED)] ? $::env(VIEW_UNTIMED) : ""}]
  if {![file isfile $liberty]} {
    fail_to_run "$liberty is missing"
  }

  # READ
  if {[catch {read_liberty $liberty} message]} {
    fail_to_run "$liberty does not read: $message"
  }
  set cells [get_lib_cells -quiet */$cell_name]
  if {[llength $cells] != 1} {
    fail_to_run "$liberty holds [llength $cells] cells named $cell_name"
  }
  set cell [lindex $cells 0]

  # PORTS
  # Bus ports are counted by their bits, and supply pins are no timed ports.
  set ports {}
  foreach port [get_lib_pins -of_objects $cell] {
    if {[$port is_bus] || [$port is_bundle] || [$port is_pwr_gnd]} {
      continue
    }
    dict set ports [get_name $port] [get_property $port direction]
  }
  if {[dict size $ports] == 0} {
    fail_to_run "$cell_name has no ports"
  }

  # ARCS
  # A clock is the related pin of some check or output arc, and every other port must end at least one arc.
  set arcs {}
  set clocks {}
  set sets 0
  foreach arc_set [$cell timing_arc_sets] {
    incr sets
    set to [get_name [$arc_set to]]
    dict incr arcs $to
    # Clock tree path arcs have no related pin.
    if {[$arc_set from] ne "NULL" && [get_name [$arc_set from]] ne $to} {
      dict set clocks [get_name [$arc_set from]] 1
    }
  }

  set faults {}
  set exempt {}
  set timed 0
  dict for {name direction} $ports {
    if {[dict exists $clocks $name]} {
      continue
    }
    set listed 0
    foreach pattern $untimed {
      if {[string match $pattern $name]} {
        set listed 1
      }
    }
    if {$listed} {
      lappend exempt $name
    } elseif {[dict exists $arcs $name]} {
      incr timed
    } else {
      lappend faults "$name ($direction) has no arc"
    }
  }
  foreach pattern $untimed {
    if {[llength [lsearch -all -glob [dict keys $ports] $pattern]] == 0} {
      lappend faults "untimed pattern $pattern matches no port"
    }
  }

  # PINS OF THE ABSTRACT
  # The abstract's signal pins and the view's ports must be the same set.
  if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
    if {[catch {open $::env(VIEW_LEF)} handle]} {
      fail_to_run "$::env(VIEW_LEF) does not open"
    }
    set pins {}
    set pin ""
    while {[gets $handle line] >= 0} {
      if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> name]} {
        set pin $name
      } elseif {$pin ne "" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
        if {$use ni {POWER GROUND}} {
          dict set pins $pin 1
        }
        set pin ""
      }
    }
    close $handle
    if {[dict size $pins] == 0} {
      fail_to_run "$::env(VIEW_LEF) has no signal pin"
    }
    foreach name [dict keys $pins] {
      if {![dict exists $ports $name]} {
        lappend faults "$name is a pin of the abstract but no port of the view"
      }
    }
    foreach name [dict keys $ports] {
      if {![dict exists $pins $name]} {
        lappend faults "$name is a port of the view but no pin of the abstract"
      }
    }
  }

  # VERDICT
  set label [file tail $liberty]
  if {[llength $faults] > 0} {
    set shown [join [lrange $faults 0 4] ", "]
    if {[llength $faults] > 5} {
      append shown " and [expr {[llength $faults] - 5}] more"
    }
    puts "FAIL $label: $shown"
    exit 1
  }
  puts "PASS $label: [dict size $ports] ports, [dict size $clocks] related pins, $timed timed ports ending $sets arc sets in all, untimed [join [lsort $exempt] {, }]"
  exit 0
}

# A Tcl error, such as a view that the reader takes apart, is a view that could not be judged.
if {[catch check_view message]} {
  fail_to_run $message
}
