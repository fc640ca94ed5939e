if {[llength $argv] != 3} {
  error "usage: spef_drop_nets.tcl GOOD BAD NET_PATTERN"
}
lassign $argv good bad pattern

# Every net whose name matches loses its D_NET section, as if extraction had skipped it.
set input [open $good]
set output [open $bad w]
set names [dict create]
set dropped 0
set skipping 0
set mapping 0
while {[gets $input line] >= 0} {
  if {[regexp {^\*[A-Z]} $line]} {
    set mapping [expr {$line eq "*NAME_MAP"}]
  }
  if {$mapping && [regexp {^(\*\d+) (\S+)$} $line -> index name]} {
    dict set names $index $name
  } elseif {[regexp {^\*D_NET (\S+) } $line -> index]} {
    set name [expr {[dict exists $names $index] ? [dict get $names $index] : $index}]
    if {[string match $pattern $name]} {
      set skipping 1
      incr dropped
    }
  }
  if {!$skipping} {
    puts $output $line
  } elseif {$line eq "*END"} {
    set skipping 0
  }
}
close $input
close $output
if {$dropped == 0} {
  error "no net of $good matches $pattern"
}
puts "dropped $dropped nets matching $pattern"
