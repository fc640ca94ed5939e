source [file join [file dirname [info script]] netlist.tcl]

# Buffers and inverters: input pin, output pin
set ::buffer_cells {
  sg13g2_buf_*      {A X}
  sg13g2_dlygate4*  {A X}
  sg13g2_inv_*      {A Y}
}

# Groups of the cluster's gates by instance path. Other gates are grouped by their path
# with the indices and the cell's own name taken out.
set ::gate_groups {
  word    {*.g_word\[*\].u_gate.u_cell}
  head    {*u_buffer.u_head_gate.u_cell}
  segment {*.g_segment\[*\].u_gate.u_cell}
  access  {*u_access_gate.u_cell}
  verdict {*u_verdict_builder.u_gate.u_cell}
}

# Groups in report order: the named ones first, then the rest by name
proc group_order {groups} {
  set order {}
  foreach {group pattern} $::gate_groups {
    if {$group in $groups} {
      lappend order $group
    }
  }
  foreach group [lsort $groups] {
    if {$group ni $order} {
      lappend order $group
    }
  }
  return $order
}

proc is_clock_gate {cell} {
  return [string match sg13g2_slgcp_* $cell]
}

proc is_flop {cell pins} {
  return [expr {![info exists ::modules($cell)] && ![is_clock_gate $cell] && [dict exists $pins CLK]}]
}

proc gate_group {path} {
  foreach {group pattern} $::gate_groups {
    if {[string match $pattern $path]} {
      return $group
    }
  }
  set name [lindex [split $path /] end]
  regsub {\.u_cell$} $name {} name
  return [regsub -all {\[\d+\]} $name {}]
}

# Source of a clock net inside MODULE, through buffers and inverters: {gate INSTANCE},
# {port BIT} for an input port, or {other WHAT} for anything else.
proc clock_root {module bit} {
  set key [list $module $bit]
  if {[info exists ::clock_roots($key)]} {
    return $::clock_roots($key)
  }
  set seen {}
  while 1 {
    set ports [dict get $::modules($module) ports]
    if {[dict exists $ports $bit] && [dict get $ports $bit] eq "input"} {
      set root [list port $bit]
      break
    }
    if {![dict exists $::modules($module) drivers $bit]} {
      set root [list other $bit]
      break
    }
    lassign [dict get $::modules($module) drivers $bit] kind instance pin
    if {$kind eq "assign"} {
      set bit $instance
      continue
    }
    if {[dict exists $seen $instance]} {
      set root [list other "loop at $instance"]
      break
    }
    dict set seen $instance 1
    lassign [dict get $::modules($module) instances $instance] cell pins
    if {[is_clock_gate $cell] && $pin eq "GCLK"} {
      set root [list gate $instance]
      break
    }
    set pass {}
    foreach {pattern pass_pins} $::buffer_cells {
      if {[string match $pattern $cell]} {
        set pass $pass_pins
      }
    }
    if {$pass ne {} && $pin eq [lindex $pass 1]} {
      set bit [lindex [dict get $pins [lindex $pass 0]] 0]
      continue
    }
    set root [list other $instance/$pin]
    break
  }
  set ::clock_roots($key) $root
  return $root
}

# Flops of MODULE and of the blocks in it, each with the source of its clock. A flop in a
# block clocked from a block port is followed out to the enclosing module. Returns a flat
# list of flop path and root, paths joined by / at block boundaries.
proc flop_clocks {module} {
  if {[info exists ::flop_clock_lists($module)]} {
    return $::flop_clock_lists($module)
  }
  set result {}
  dict for {instance entry} [dict get $::modules($module) instances] {
    lassign $entry cell pins
    if {[info exists ::modules($cell)]} {
      foreach {flop root} [flop_clocks $cell] {
        lassign $root kind what
        if {$kind eq "port"} {
          set root [clock_root $module [pin_bit $module $instance $what]]
        } else {
          set root [list $kind $instance/$what]
        }
        lappend result $instance/$flop $root
      }
    } elseif {[is_flop $cell $pins]} {
      set clock [lindex [dict get $pins CLK] 0]
      if {[string match const:* $clock] || $clock eq ""} {
        set root [list other tied]
      } else {
        set root [clock_root $module $clock]
      }
      lappend result $instance $root
    }
  }
  set ::flop_clock_lists($module) $result
  return $result
}

# Clock gates of MODULE and of its blocks, as paths
proc clock_gate_paths {module} {
  set paths {}
  dict for {instance entry} [dict get $::modules($module) instances] {
    lassign $entry cell pins
    if {[info exists ::modules($cell)]} {
      lappend paths {*}[lmap path [clock_gate_paths $cell] {string cat $instance/ $path}]
    } elseif {[is_clock_gate $cell]} {
      lappend paths $instance
    }
  }
  return [lsort -dictionary $paths]
}

# Every gate of TOP with the flops it clocks directly: a dict from gate path to flop paths.
# Flops behind a gate in a block are its own and not those of the gate that clocks the
# block.
proc gated_flops {top} {
  index_drivers
  set gates {}
  foreach gate [clock_gate_paths $top] {
    dict set gates $gate {}
  }
  foreach {flop root} [flop_clocks $top] {
    lassign $root kind what
    if {$kind eq "gate"} {
      dict lappend gates $what $flop
    }
  }
  return $gates
}

# SystemVerilog reference to a path below the bench's dut
proc hierarchical_name {path} {
  set parts {}
  foreach part [split $path /] {
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $part]} {
      lappend parts $part
    } else {
      lappend parts "\\$part "
    }
  }
  return "dut.[join $parts .]"
}

# Include for the benches with each gate's name, clock input, latch and gated clock. The
# latch is the kit model's internal net. An empty list leaves one unused slot, since
# SystemVerilog has no empty arrays.
proc write_gate_include {file gates source} {
  file mkdir [file dirname $file]
  set channel [open $file w]
  puts $channel "// Generated by scripts/netsim/clock_gates.tcl from $source"
  set count [llength $gates]
  puts $channel "localparam int GATES = $count;"
  puts $channel "localparam int GATE_SLOTS = [expr {max($count, 1)}];"
  set names [lmap gate $gates {string cat \" $gate \"}]
  if {$count == 0} {
    set names {""}
  }
  puts $channel "localparam string GATE_NAMES\[GATE_SLOTS\] = '{[join $names ",\n  "]};"
  puts $channel "wire gate_inputs\[GATE_SLOTS\];"
  puts $channel "wire gate_latches\[GATE_SLOTS\];"
  puts $channel "wire gate_clocks\[GATE_SLOTS\];"
  if {$count == 0} {
    puts $channel "assign gate_inputs\[0\] = 1'b0;"
    puts $channel "assign gate_latches\[0\] = 1'b0;"
    puts $channel "assign gate_clocks\[0\] = 1'b0;"
  }
  set index 0
  foreach gate $gates {
    set name [hierarchical_name $gate]
    puts $channel "assign gate_inputs\[$index\] = $name.CLK;"
    puts $channel "assign gate_latches\[$index\] = $name.int_fwire_int_GATE;"
    puts $channel "assign gate_clocks\[$index\] = $name.GCLK;"
    incr index
  }
  close $channel
}
