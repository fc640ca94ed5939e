set here [file dirname [info script]]
source [file join $here .. .. tests cases netlist_edit.tcl]
source [file join $here clock_gates.tcl]
if {[llength $argv] != 6} {
  error "usage: gate_edit.tcl GOOD BAD TOP GATE|group:GROUP,... PIN 0|1|behind:GATE|net:NET"
}
lassign $argv good bad top gate pin source

# A pin of one clock gate of a flat netlist is tied low or high, or connected to the output
# of the first flop, by name, that another gate clocks, or to a net of the top. A group
# selects every gate of the named groups of clock_gates.tcl. Flops behind a gate have no
# reset.
proc read_once {good} {
  if {![info exists ::modules]} {
    read_netlists [list $good]
    index_drivers
  }
}

proc net_reference {name} {
  if {![regexp {^[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?$} $name]} {
    return "\\$name "
  }
  return $name
}

if {$source in {0 1}} {
  set value "1'b$source"
} elseif {[regexp {^behind:(.*)$} $source -> other]} {
  read_once $good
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
  set value [net_reference $value]
  puts "$gate $pin from $flop"
} elseif {[regexp {^net:(.+)$} $source -> net]} {
  read_once $good
  if {![dict exists $::modules($top) ports $net] && ![dict exists $::modules($top) drivers $net]} {
    error "no port or driven net $net in $top"
  }
  set value [net_reference $net]
} else {
  error "$source is not 0, 1, behind:GATE or net:NET"
}

if {[regexp {^group:(.+)$} $gate -> groups]} {
  read_once $good
  set selected {}
  foreach path [clock_gate_paths $top] {
    if {[gate_group $path] in [split $groups ,]} {
      lappend selected $path
    }
  }
  if {$selected eq {}} {
    error "no clock gates of $groups in $good"
  }
  puts "[llength $selected] gates of $groups"
} else {
  set selected [list $gate]
}

set statements [read_statements $good]
foreach instance $selected {
  edit_instance statements $instance {
    set statement [tie_pin $statement $pin $value]
  }
}
write_statements $bad $statements
