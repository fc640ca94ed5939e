if {[llength $argv] != 3} {
  error "usage: corner_spef.tcl SPEF CORNER_SPEF SCALE"
}
lassign $argv source target scale

# The header's capacitance unit takes the scale, and the nets are copied unchanged.
set input [open $source]
set output [open $target w]
set scaled 0
while {[gets $input line] >= 0} {
  if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)$} $line -> value unit]} {
    puts $output "*C_UNIT [expr {$value * $scale}] $unit"
    set scaled 1
    break
  }
  if {[regexp {^\*(NAME_MAP|PORTS|D_NET)} $line]} {
    break
  }
  puts $output $line
}
if {!$scaled} {
  close $output
  file delete $target
  error "$source has no capacitance unit in its header"
}
fcopy $input $output
close $input
close $output
