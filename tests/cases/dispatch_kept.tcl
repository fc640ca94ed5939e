source [file join [file dirname [info script]] netlist_edit.tcl]
if {[llength $argv] != 4} {
  error "usage: dispatch_kept.tcl GOOD BAD FLOP_PATTERN PASS_FLOP_PATTERN"
}
lassign $argv good bad flop_pattern pass_pattern

# Each flop of the register gets a multiplexer at its D pin that holds its own output while
# the pass flop is set, so a BIST pass no longer clears the register, as in release 1.1.
# The multiplexer stands at the flop, since synthesis shares the pass gates with other logic.
set statements [read_statements $good]

proc pin_net {statement pin} {
  if {![regexp "\\.$pin\\s*\\(\\s*(\[^()\]*?)\\s*\\)" $statement -> net] || $net eq ""} {
    error "no net on pin $pin in [string range [string trim $statement] 0 80]"
  }
  return $net
}

proc statement_of {statements name} {
  foreach statement $statements {
    if {[instance_name $statement] eq $name} {
      return $statement
    }
  }
  error "no instance $name"
}

# PASS FLOP
set passes [lmap name [find_instances $statements $pass_pattern] {
  expr {[regexp {\.CLK\s*\(} [statement_of $statements $name]] ? $name : [continue]}
}]
if {[llength $passes] != 1} {
  error "[llength $passes] flops match $pass_pattern"
}
set pass_net [pin_net [statement_of $statements [lindex $passes 0]] Q]

# REGISTER
set flops [lmap name [find_instances $statements $flop_pattern] {
  expr {[regexp {\.CLK\s*\(} [statement_of $statements $name]] ? $name : [continue]}
}]
if {$flops eq {}} {
  error "no flop matches $flop_pattern"
}

# EDIT
set added {}
set index 0
foreach flop $flops {
  set statement [statement_of $statements $flop]
  set data [pin_net $statement D]
  set output [pin_net $statement Q]
  set kept dispatch_kept_$index
  edit_instance statements $flop {
    set statement [tie_pin $statement D $kept]
  }
  lappend added "\n wire $kept" \
    "\n sg13g2_mux2_1 dispatch_kept_mux_$index (.A0($data ), .A1($output ), .S($pass_net ), .X($kept))"
  incr index
}
set end [lsearch -regexp $statements {^\s*endmodule}]
if {$end < 0} {
  error "no endmodule in $good"
}
set statements [linsert $statements $end {*}$added]
write_statements $bad $statements
puts "case: [llength $flops] flops of $flop_pattern hold while $pass_net is set, in $bad"
