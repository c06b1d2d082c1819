# Gathers the flat timing of every mode and corner into one table. It fails
# on a negative slack, on a run whose figures are missing and on a path group
# that found no path.
set modes [lindex $argv 0]
set corners [lindex $argv 1]
set folder [lindex $argv 2]
set columns {setup_wns setup_tns hold_wns hold_tns collect_table_setup collect_table_hold link_setup link_hold}

set lines [list [format "%-11s %-6s %10s %12s %10s %12s %14s %14s %10s %10s" mode corner {*}$columns]]
set failed {}
foreach mode $modes {
  foreach corner $corners {
    set path $folder/${mode}_$corner.txt
    if {![file isfile $path]} {
      lappend failed "$mode $corner: no result"
      continue
    }
    set handle [open $path]
    set words [split [string trim [read $handle]]]
    close $handle
    set figures [lrange $words 2 end]
    set row [list $mode $corner]
    foreach column $columns {
      if {![dict exists $figures $column]} {
        lappend failed "$mode $corner: no $column"
        lappend row -
        continue
      }
      set value [dict get $figures $column]
      lappend row $value
      if {$value eq "none"} {
        lappend failed "$mode $corner: $column has no path"
      } elseif {$value < 0} {
        lappend failed "$mode $corner: $column $value ps"
      }
    }
    lappend lines [format "%-11s %-6s %10s %12s %10s %12s %14s %14s %10s %10s" {*}$row]
  }
}

set table [open $folder/table.txt w]
puts $table [join $lines \n]
close $table
puts [join $lines \n]
if {[llength $failed] > 0} {
  puts "FAIL flat timing: [join $failed {; }]"
  exit 1
}
puts "PASS flat timing: every mode and corner meets setup and hold"
