source [file join [file dirname [info script]] netlist_edit.tcl]
if {[llength $argv] != 4} {
  error "usage: cluster_clock_delay.tcl TOP BAD_TOP INSTANCE CELL"
}
lassign $argv top bad_top instance cell

# The cell that drives the instance's clock pin becomes CELL, which must have the same pins,
# so that the instance's registers are clocked later than those of its neighbours.
set statements [read_statements $top]
set found [lsearch -all -inline -regexp $statements "^\\s*rxe_cluster\\s+\\\\?$instance\\s*\\("]
if {[llength $found] != 1 || ![regexp {\.clk\(\s*(\\\S+\s|[\w$\[\]]+)\s*\)} [lindex $found 0] -> net]} {
  error "no clock connection of $instance in $top"
}
set net [string trim $net]
set drivers {}
foreach statement $statements {
  set name [instance_name $statement]
  if {$name ne {} && [regexp "\\.X\\(\\s*[regsub -all {[][\\$.]} $net {\\&}]\\s*\\)" $statement]} {
    lappend drivers $name
  }
}
if {[llength $drivers] != 1} {
  error "[llength $drivers] cells drive $net"
}
edit_instance statements [lindex $drivers 0] {
  regsub {^(\s*)\S+} $statement "\\1$cell" statement
}
write_statements $bad_top $statements
