source [file join [file dirname [info script]] netlist_edit.tcl]
if {[llength $argv] != 3} {
  error "usage: reset_cut.tcl GOOD BAD FLOP_PATTERN"
}
lassign $argv good bad pattern

# The flop keeps its clock and data but its reset pin is tied inactive.
set statements [read_statements $good]
set names [find_instances $statements $pattern]
if {[llength $names] != 1} {
  error "[llength $names] flops match $pattern"
}
edit_instance statements [lindex $names 0] {
  set statement [tie_pin $statement RESET_B "1'b1"]
}
write_statements $bad $statements
