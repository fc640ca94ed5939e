source [file join [file dirname [info script]] .. netsim netlist.tcl]

# Cells a chain may pass between flops: input pin, output pin, inverting
set ::pass_cells {
  sg13g2_buf_*      {A X 0}
  sg13g2_dlygate4*  {A X 0}
  sg13g2_inv_*      {A Y 1}
  sg13g2_dllrq_*    {D Q 0}
  sg13g2_dlhq_*     {D Q 0}
}

proc pass_cell {cell} {
  foreach {pattern pins} $::pass_cells {
    if {[string match $pattern $cell]} {
      return $pins
    }
  }
  return {}
}

# A chain is followed back from its scan output through buffers, inverters, lockup
# latches, the scan inputs of scan flops and any hardened block it passes, until a scan
# input port is reached. Returns the port, the flop paths from the input side, the count
# of inversions and each inverting element with the count of flops after it, from the
# output side.
proc trace_back {module bit prefix} {
  set flops {}
  set inversions 0
  set points {}
  set seen {}
  while 1 {
    set ports [dict get $::modules($module) ports]
    if {[dict exists $ports $bit] && [dict get $ports $bit] eq "input"} {
      return [list $bit [lreverse $flops] $inversions $points]
    }
    if {[string match const:* $bit]} {
      error "$prefix$bit: the chain starts at a constant after [llength $flops] flops"
    }
    if {![dict exists $::modules($module) drivers $bit]} {
      error "$prefix$bit: the chain starts at an undriven net after [llength $flops] flops"
    }
    lassign [dict get $::modules($module) drivers $bit] kind instance pin
    if {$kind eq "assign"} {
      set bit $instance
      continue
    }
    if {[dict exists $seen $instance]} {
      error "$prefix$instance: the chain closes on itself"
    }
    dict set seen $instance 1
    lassign [dict get $::modules($module) instances $instance] cell pins

    # HARDENED BLOCK
    if {[info exists ::modules($cell)]} {
      set key [list $cell $pin]
      if {![info exists ::block_chains($key)]} {
        set ::block_chains($key) [trace_back $cell $pin ""]
      }
      lassign $::block_chains($key) inner inner_flops inner_inversions inner_points
      foreach point $inner_points {
        lassign $point element after
        lappend points [list $prefix$instance/$element [expr {[llength $flops] + $after}]]
      }
      set flops [concat $flops [lreverse [lmap flop $inner_flops {string cat $prefix$instance/ $flop}]]]
      incr inversions $inner_inversions
      set bit [pin_bit $module $instance $inner]
      continue
    }

    # SCAN FLOP
    if {[dict exists $pins SCD]} {
      if {$pin eq "Q_N"} {
        incr inversions
        lappend points [list $prefix$instance/Q_N [llength $flops]]
      } elseif {$pin ne "Q"} {
        error "$prefix$instance: the chain leaves $cell on $pin"
      }
      lappend flops $prefix$instance
      set bit [lindex [dict get $pins SCD] 0]
      continue
    }

    # BUFFER, INVERTER OR LOCKUP LATCH
    set pass [pass_cell $cell]
    if {$pass ne {} && $pin eq [lindex $pass 1]} {
      if {[lindex $pass 2]} {
        incr inversions
        lappend points [list $prefix$instance [llength $flops]]
      }
      set bit [lindex [dict get $pins [lindex $pass 0]] 0]
      continue
    }
    error "$prefix$instance: the chain passes $cell on pin $pin after [llength $flops] flops"
  }
}

# A spare flop that an ECO placed for later metal fixes has its clock tied off and no
# output connected. It belongs on no chain, so it is counted apart.
proc spare_flop {module pins} {
  foreach pin {Q Q_N} {
    if {[dict exists $pins $pin] && [lsearch -exact -not [dict get $pins $pin] ""] >= 0} {
      return 0
    }
  }
  if {![dict exists $pins CLK]} {
    return 0
  }
  set clock [lindex [dict get $pins CLK] 0]
  if {[string match const:* $clock]} {
    return 1
  }
  if {![dict exists $::modules($module) drivers $clock]} {
    return 0
  }
  lassign [dict get $::modules($module) drivers $clock] kind instance pin
  return [expr {$kind eq "instance"
    && [string match sg13g2_tie* [lindex [dict get $::modules($module) instances $instance] 0]]}]
}

# Scan flops of MODULE and of the blocks in it. Spare flops are left out and added to
# ::spare_flops.
proc count_scan_flops {module} {
  set count 0
  dict for {instance entry} [dict get $::modules($module) instances] {
    lassign $entry cell pins
    if {[info exists ::modules($cell)]} {
      incr count [count_scan_flops $cell]
    } elseif {[dict exists $pins SCD]} {
      if {[spare_flop $module $pins]} {
        incr ::spare_flops
      } else {
        incr count
      }
    }
  }
  return $count
}
set ::spare_flops 0

# Traces every chain of TOP. Returns a list of dicts with the keys chain, input,
# flops, inversions, error and inverted_after. Each entry of inverted_after pairs the
# count of flops before an inverting element, from the scan input, with its path.
proc trace_chains {top} {
  index_drivers
  set outputs {}
  dict for {bit direction} [dict get $::modules($top) ports] {
    if {$direction eq "output" && [regexp {^scan_out\[(\d+)\]$} $bit -> chain]} {
      lappend outputs $chain
    }
  }
  set chains {}
  foreach chain [lsort -integer $outputs] {
    set result [dict create chain $chain input {} flops {} inversions 0 error {} inverted_after {}]
    if {[catch {trace_back $top "scan_out\[$chain\]" ""} traced]} {
      dict set result error $traced
    } else {
      lassign $traced input flops inversions points
      dict set result input $input
      dict set result flops $flops
      dict set result inversions $inversions
      dict set result inverted_after [lreverse [lmap point $points {
        list [expr {[llength $flops] - [lindex $point 1]}] [lindex $point 0]
      }]]
      if {$input ne "scan_in\[$chain\]"} {
        dict set result error "chain $chain starts at $input"
      }
    }
    lappend chains $result
  }
  return $chains
}

if {[info exists argv0] && [file normalize $argv0] eq [file normalize [info script]]} {
  lassign $argv top
  read_netlists [lrange $argv 1 end]
  set chains [trace_chains $top]
  set total 0
  foreach chain $chains {
    set length [llength [dict get $chain flops]]
    incr total $length
    puts "chain [dict get $chain chain]: [dict get $chain input], $length flops, [dict get $chain inversions] inversions [dict get $chain error]"
  }
  puts "scan flops: $total on chains, [count_scan_flops $top] in the netlist"
}
