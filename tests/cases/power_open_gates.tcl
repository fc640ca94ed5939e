source [file join [file dirname [info script]] netlist_edit.tcl]
if {[llength $argv] != 3} {
  error "usage: power_open_gates.tcl GOOD BAD GATE_PATTERN"
}
lassign $argv good bad pattern

# Every cluster's clock gate has its enable tied high, so each cluster clock runs free
# whatever the top's enables say.
set statements [read_statements $good]
set names [find_instances $statements $pattern]
if {[llength $names] != 4} {
  error "[llength $names] clock gates match $pattern, four expected"
}
foreach name $names {
  edit_instance statements $name {
    set statement [tie_pin $statement GATE "1'b1"]
  }
}
write_statements $bad $statements
