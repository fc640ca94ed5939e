set here [file dirname [info script]]
source [file join $here netlist_edit.tcl]
source [file join $here .. .. scripts netsim clock_gates.tcl]
set modes {pointer pointer_write free free_load}
if {[llength $argv] != 4 || [lindex $argv 3] ni $modes} {
  error "usage: gate_enable_edit.tcl GOOD BAD TOP [join $modes |]"
}
lassign $argv good bad top mode

# Kit cells are added that drive the GATE pins of the word gates from the write pointer
# alone (pointer), or the head gates whenever the head word is free (free). The modes
# pointer_write and free_load build the RTL's own enables in the same way, with write_valid
# and count_q != 0, so that a copy made by them must behave as the netlist does. The cells
# that drove the pins are left in place and drive nothing.
set statements [read_statements $good]
set by_name {}
set index 0
foreach statement $statements {
  set name [instance_name $statement]
  if {$name ne {}} {
    dict set by_name $name $index
  }
  incr index
}

# Flops that hold a register bit. Only flops that synthesis did not invert are taken.
proc register_flops {bit} {
  set found {}
  foreach kind {DFF_P DFF_PN0 DFFE_PP DFFE_PN0P} {
    if {[dict exists $::by_name "$bit\$_${kind}_"]} {
      lappend found "$bit\$_${kind}_"
    }
  }
  return $found
}

# Q net of the flop that holds a register bit, as written in the netlist
proc register_net {bit} {
  set found [register_flops $bit]
  if {[llength $found] != 1} {
    error "[llength $found] flops of the same polarity hold $bit"
  }
  set statement [lindex $::statements [dict get $::by_name [lindex $found 0]]]
  if {![regexp {\.Q\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)} $statement -> net]} {
    error "flop of $bit drives no net from Q"
  }
  return [string trimright $net]
}

proc reference {net} {
  return [expr {[string index $net 0] eq "\\" ? "$net " : $net}]
}

# New nets and cells, placed before endmodule
set added {}
set added_count 0
proc add_cell {cell pins output} {
  set name "edit_[incr ::added_count]"
  set net "${name}_out"
  lappend ::added "\n wire $net"
  set connections {}
  dict for {pin net_in} $pins {
    lappend connections ".$pin\([reference $net_in]\)"
  }
  lappend connections ".$output\($net\)"
  lappend ::added "\n $cell $name ([join $connections {, }])"
  return $net
}

proc drive_gate {gate net} {
  if {![dict exists $::by_name $gate]} {
    error "no instance $gate"
  }
  set index [dict get $::by_name $gate]
  lset ::statements $index [tie_pin [lindex $::statements $index] GATE $net]
}

proc literal {net value} {
  return [expr {$value ? $net : [add_cell sg13g2_inv_1 [dict create A $net] Y]}]
}

set gates 0
if {$mode in {pointer pointer_write}} {
  foreach gate [lsort -dictionary [find_instances $statements [dict get $::gate_groups word]]] {
    if {![regexp {^g_flow\[(\d+)\]\.u_buffer\.g_word\[(\d+)\]\.u_gate\.u_cell$} $gate -> flow word]} {
      continue
    }
    set buffer "g_flow\[$flow\].u_buffer"
    set literals {}
    for {set bit 0} {[register_flops "$buffer.write_pointer_q\[$bit\]"] ne {}} {incr bit} {
      lappend literals [literal [register_net "$buffer.write_pointer_q\[$bit\]"] [expr {($word >> $bit) & 1}]]
    }
    if {[llength $literals] != 5} {
      error "$buffer.write_pointer_q has [llength $literals] bits, not 5"
    }
    set low [add_cell sg13g2_and4_1 [dict create A [lindex $literals 0] B [lindex $literals 1] \
      C [lindex $literals 2] D [lindex $literals 3]] X]
    if {$mode eq "pointer"} {
      set enable [add_cell sg13g2_and2_1 [dict create A $low B [lindex $literals 4]] X]
    } else {
      set write_valid [add_cell sg13g2_and2_1 [dict create A [register_net in_valid_q] \
        B [literal [register_net in_flow_q] $flow]] X]
      set enable [add_cell sg13g2_and3_1 [dict create A $low B [lindex $literals 4] C $write_valid] X]
    }
    drive_gate $gate $enable
    incr gates
  }
} else {
  set no_command [literal [register_net u_ring_node.u_bridge.command_valid] 0]
  foreach flow {0 1} {
    set buffer "g_flow\[$flow\].u_buffer"
    set valid [register_net $buffer.head_valid_q]

    # head_done = take && byte_index_q == head_bytes_q, where take needs no command,
    # the flow's turn in flow_q and the head word valid
    set equal {}
    foreach bit {0 1} {
      lappend equal [add_cell sg13g2_xnor2_1 [dict create A [register_net "$buffer.byte_index_q\[$bit\]"] \
        B [register_net "$buffer.head_bytes_q\[$bit\]"]] Y]
    }
    set last_byte [add_cell sg13g2_and4_1 [dict create A $no_command B [literal [register_net u_classifier.flow_q] $flow] \
      C [lindex $equal 0] D [lindex $equal 1]] X]
    set done [add_cell sg13g2_and2_1 [dict create A $last_byte B $valid] X]
    set enable [add_cell sg13g2_or2_1 [dict create A [literal $valid 0] B $done] X]

    if {$mode eq "free_load"} {
      set count {}
      for {set bit 0} {$bit < 6} {incr bit} {
        lappend count [register_net "$buffer.count_q\[$bit\]"]
      }
      if {[register_flops "$buffer.count_q\[6\]"] ne {}} {
        error "$buffer.count_q has more than 6 bits"
      }
      set low [add_cell sg13g2_or4_1 [dict create A [lindex $count 0] B [lindex $count 1] \
        C [lindex $count 2] D [lindex $count 3]] X]
      set words [add_cell sg13g2_or3_1 [dict create A $low B [lindex $count 4] C [lindex $count 5]] X]
      set enable [add_cell sg13g2_and2_1 [dict create A $enable B $words] X]
    }
    drive_gate "$buffer.u_head_gate.u_cell" $enable
    incr gates
  }
}

set end [lsearch -regexp $statements {^\s*endmodule}]
if {$end < 0} {
  error "no endmodule in $good"
}
set statements [linsert $statements $end {*}$added]
lset statements 0 "// Generated by tests/cases/gate_enable_edit.tcl ($mode) from $good\n[lindex $statements 0]"
write_statements $bad $statements
puts "$gates gates driven from $added_count added cells"
