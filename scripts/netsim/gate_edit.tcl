set here [file dirname [info script]]
source [file join $here .. .. tests cases netlist_edit.tcl]
source [file join $here clock_gates.tcl]
if {[llength $argv] != 6} {
  error "usage: gate_edit.tcl GOOD BAD TOP GATE PIN 0|1|behind:GATE"
}
lassign $argv good bad top gate pin source

# A pin of one clock gate of a flat netlist is tied low or high, or connected to the output
# of the first flop, by name, that another gate clocks. Flops behind a gate have no reset.
if {$source in {0 1}} {
  set value "1'b$source"
} elseif {[regexp {^behind:(.*)$} $source -> other]} {
  read_netlists [list $good]
  set gates [gated_flops $top]
  if {![dict exists $gates $other] || [dict get $gates $other] eq {}} {
    error "no flops behind $other in $good"
  }
  set flop [lindex [lsort -dictionary [dict get $gates $other]] 0]
  lassign [dict get $::modules($top) instances $flop] cell pins
  set value [lindex [dict get $pins Q] 0]
  if {$value eq ""} {
    error "flop $flop drives no net from Q"
  }
  if {![regexp {^[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?$} $value]} {
    set value "\\$value "
  }
  puts "$gate $pin from $flop"
} else {
  error "$source is not 0, 1 or behind:GATE"
}

set statements [read_statements $good]
edit_instance statements $gate {
  set statement [tie_pin $statement $pin $value]
}
write_statements $bad $statements
