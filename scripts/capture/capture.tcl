set here [file dirname [info script]]
source [file join $here .. netsim netsim.tcl]
source [file join $here .. scan_shift trace_chains.tcl]
source [file join $here .. netsim clock_gates.tcl]

set options [options $argv [dict create sim tools/netsim.sh work build/netsim/capture top rxe_cluster \
  netlists {} cases {word:0:0} pointer 5 seed 1]]
set top [dict get $options top]
set netlists [dict get $options netlists]
set cases [dict get $options cases]
set failures {}
if {$top ne "rxe_cluster"} {
  closing capture $top "the capture cases are written for rxe_cluster" 0
}

# A case names the bank that the capture must write: word:FLOW:WORD, head:FLOW:WORD for the
# head loaded from that word, segment:FLOW:SLOT, access for the access register, or
# verdict:FLOW:SLOT for the verdict registers loaded from that flow's segment slot.
proc case_gate {case} {
  if {$case eq "access"} {
    return u_access_gate.u_cell
  }
  if {![regexp {^(word|head|segment|verdict):([01]):(\d+)$} $case -> kind flow index]
      || ($kind eq "verdict" && $index > 1)} {
    error "case $case is not word:FLOW:WORD, head:FLOW:WORD, segment:FLOW:SLOT, access or verdict:FLOW:SLOT"
  }
  set buffer "g_flow\[$flow\].u_buffer"
  return [dict get [list word "$buffer.g_word\[$index\].u_gate.u_cell" head "$buffer.u_head_gate.u_cell" \
    segment "$buffer.g_segment\[$index\].u_gate.u_cell" verdict u_verdict_builder.u_gate.u_cell] $kind]
}

# Register bit of a flop, from the name synthesis gave it
proc register_bit {flop} {
  regsub {\$_[A-Z0-9_]+$} $flop {} bit
  return $bit
}

# The flop that drives a D pin through buffers and inverters. An odd count of inverters
# makes the capture fail, since both flops hold their register's own value.
proc d_source {flop} {
  lassign [dict get $::modules($::top) instances $flop] cell pins
  set bit [lindex [dict get $pins D] 0]
  while 1 {
    if {![dict exists $::modules($::top) drivers $bit]} {
      error "D of $flop: no driver found at $bit"
    }
    lassign [dict get $::modules($::top) drivers $bit] kind instance pin
    if {$kind eq "assign"} {
      set bit $instance
      continue
    }
    lassign [dict get $::modules($::top) instances $instance] cell pins
    if {[is_flop $cell $pins] && $pin eq "Q"} {
      return $instance
    }
    set pass {}
    foreach {pattern pass_pins} $::buffer_cells {
      if {[string match $pattern $cell]} {
        set pass $pass_pins
      }
    }
    if {$pass eq {} || $pin ne [lindex $pass 1]} {
      error "D of $flop: driven by $cell $instance, not through buffers from a flop"
    }
    set bit [lindex [dict get $pins [lindex $pass 0]] 0]
  }
}

proc register_flops {name} {
  set found {}
  dict for {bit flop} $::registers {
    if {$bit eq $name} {
      dict set found 0 $flop
    } elseif {[regexp {^(.*)\[(\d+)\]$} $bit -> base index] && $base eq $name} {
      dict set found $index $flop
    }
  }
  if {$found eq {}} {
    error "no flop holds $name"
  }
  return $found
}

# Only flops that synthesis did not invert are loaded by name, so that a stored 1 is a 1 of
# the register.
proc check_polarity {flop} {
  if {![regexp {\$_(DFF_P|DFF_PN0|DFFE_PP|DFFE_PN0P)_$} $flop]} {
    error "$flop may not hold its register's own value"
  }
}

proc set_register {state_name name value} {
  upvar $state_name state
  dict for {index flop} [register_flops $name] {
    check_polarity $flop
    dict set state $flop [expr {($value >> $index) & 1}]
  }
  if {$value >> [llength [dict keys [register_flops $name]]]} {
    error "$name has too few flops for $value"
  }
}

proc register_value {state name} {
  set value 0
  dict for {index flop} [register_flops $name] {
    check_polarity $flop
    set value [expr {$value | ([dict get $state $flop] << $index)}]
  }
  return $value
}

proc expect_register {written_name name value} {
  upvar $written_name written
  dict for {index flop} [register_flops $name] {
    check_polarity $flop
    dict set written $flop [expr {($value >> $index) & 1}]
  }
}

proc random_value {bits} {
  set value 0
  for {set bit 0} {$bit < $bits} {incr bit} {
    set value [expr {($value << 1) | [random_bit]}]
  }
  return $value
}

proc random_bit {} {
  return [expr {int(rand() * 2)}]
}

# Parity of the inverting elements between a chain's scan input and the flop PLACE places
# from it
proc inversions_before {chain place} {
  set count 0
  foreach point [dict get $chain inverted_after] {
    if {[lindex $point 0] <= $place} {
      incr count
    }
  }
  return [expr {$count % 2}]
}

# CHAINS AND BANKS
foreach netlist $netlists {
  if {![file exists $netlist]} {
    closing capture $top "missing netlist $netlist" 0
  }
}
if {[catch {
  read_netlists $netlists
  set chains [trace_chains $top]
  set gates [gated_flops $top]
} message]} {
  closing capture $top $message 0
}
set registers {}
set on_chain {}
set shift 0
foreach chain $chains {
  if {[dict get $chain error] ne ""} {
    closing capture $top "chain [dict get $chain chain] does not trace: [dict get $chain error]" 0
  }
  foreach flop [dict get $chain flops] {
    dict set registers [register_bit $flop] $flop
    dict set on_chain $flop 1
  }
  set shift [expr {max($shift, [llength [dict get $chain flops]])}]
}

# Banks: the flops behind each clock gate
set banks [dict filter $gates script {gate flops} {expr {$flops ne {}}}]
if {[dict size $banks] == 0} {
  closing capture $top "no flops behind clock gates" 0
}
foreach flops [dict values $banks] {
  foreach flop $flops {
    if {![dict exists $on_chain $flop]} {
      closing capture $top "gated flop $flop lies on no chain" 0
    }
  }
}

# STATES
# Every flop not named is loaded with 0, the reset value of the flops that take part.
# Banks and the registers that feed them get random values and every bank the capture must
# write is loaded with the complement of what it must take, so that each of its bits must
# turn.
expr {srand([dict get $options seed])}
set sources {in_data_q in_bytes_q in_last_q in_context_q in_tag_q u_ring_node.u_bridge.holding_header_q
  u_ring_node.u_bridge.holding_data_q}
set lanes 0
while {[dict exists $registers "g_lane\[$lanes\].u_lane.done_hit"]} {
  foreach field {done_state done_flags done_hit done_rule} {
    lappend sources "g_lane\[$lanes\].u_lane.$field"
  }
  incr lanes
}
set expected {}
set states {}
foreach case $cases {
  if {[catch {
    set gate [case_gate $case]
    if {![dict exists $banks $gate]} {
      error "no bank behind $gate"
    }
    lassign [split $case :] kind flow index
    set buffer "g_flow\[$flow\].u_buffer"
    set state {}
    foreach name $sources {
      dict for {bit flop} [register_flops $name] {
        check_polarity $flop
        dict set state $flop [random_bit]
      }
    }
    foreach flops [dict values $banks] {
      foreach flop $flops {
        dict set state $flop [random_bit]
      }
    }

    set written {}
    if {$kind eq "head"} {
      set_register state "$buffer.count_q" 1
      set_register state "$buffer.read_pointer_q" $index
      set_register state "$buffer.head_valid_q" 0
      # A head bit takes the word's bit that the input register of the same field wrote.
      set word_gate "$buffer.g_word\[$index\].u_gate.u_cell"
      set word_by_source {}
      foreach flop [dict get $banks $word_gate] {
        dict set word_by_source [register_bit [d_source $flop]] $flop
      }
      foreach flop [dict get $banks $gate] {
        set bit [register_bit $flop]
        if {![regexp {\.head_(data|bytes|last)_q(\[\d+\])?$} $bit -> field index_text]} {
          error "head flop $flop is not a bit of head_data_q, head_bytes_q or head_last_q"
        }
        set source "in_${field}_q$index_text"
        if {![dict exists $word_by_source $source]} {
          error "no flop of $word_gate takes $source"
        }
        dict set written $flop [dict get $state [dict get $word_by_source $source]]
      }
      set targets [list $gate]
    } elseif {$kind eq "access"} {
      # The holding register is clocked from clk in test mode and is not loaded in this state,
      # so the access register takes the command fields as scanned in.
      set_register state u_ring_node.u_bridge.command_valid 1
      # Header: write, space, address
      set header [register_value $state u_ring_node.u_bridge.holding_header_q]
      expect_register written access_write_q [expr {($header >> 12) & 1}]
      expect_register written access_space_q [expr {($header >> 9) & 7}]
      expect_register written access_address_q [expr {$header & 511}]
      expect_register written access_data_q [register_value $state u_ring_node.u_bridge.holding_data_q]
      set targets [list $gate]
    } elseif {$kind eq "verdict"} {
      # The other three slots hold tags unlike the chosen one, so that the capture also
      # proves the flow and slot selection.
      set_register state "g_lane\[0\].u_lane.done_valid" 1
      set_register state "g_lane\[0\].u_lane.done_flow" $flow
      set_register state "$buffer.segment_verdict_q" $index
      set tag_bits [llength [dict keys [register_flops "$buffer.g_segment\[$index\].slot_tag_q"]]]
      set tag [random_value $tag_bits]
      foreach slot_flow {0 1} {
        foreach slot {0 1} {
          set value $tag
          while {($slot_flow != $flow || $slot != $index) && $value == $tag} {
            set value [random_value $tag_bits]
          }
          set_register state "g_flow\[$slot_flow\].u_buffer.g_segment\[$slot\].slot_tag_q" $value
        }
      }
      expect_register written u_verdict_builder.vrd_tag $tag
      set data 0
      set context 0
      for {set lane 0} {$lane < $lanes} {incr lane} {
        set path "g_lane\[$lane\].u_lane"
        set state_bits [llength [dict keys [register_flops $path.done_state]]]
        set hit [register_value $state $path.done_hit]
        set rule [register_value $state $path.done_rule]
        set flags [register_value $state $path.done_flags]
        set lane_state [register_value $state $path.done_state]
        set rule_bits [llength [dict keys [register_flops $path.done_rule]]]
        set data [expr {$data | ((($hit << $rule_bits) | $rule) << (($rule_bits + 1) * $lane))}]
        set group_bits [expr {$state_bits + [llength [dict keys [register_flops $path.done_flags]]]}]
        set context [expr {$context | ((($flags << $state_bits) | $lane_state) << ($group_bits * $lane))}]
      }
      expect_register written u_verdict_builder.vrd_data $data
      expect_register written u_verdict_builder.vrd_context $context
      set targets [list $gate]
    } else {
      set pointer [expr {$kind eq "word" ? $index : [dict get $options pointer]}]
      set_register state in_valid_q 1
      set_register state in_flow_q $flow
      set_register state in_first_q [expr {$kind eq "segment"}]
      set_register state "$buffer.write_pointer_q" $pointer
      set targets [list "$buffer.g_word\[$pointer\].u_gate.u_cell"]
      if {$kind eq "segment"} {
        set_register state "$buffer.segment_write_q" $index
        lappend targets $gate
      }
      foreach target $targets {
        foreach flop [dict get $banks $target] {
          set source [d_source $flop]
          if {![string match {in_*_q*} $source]} {
            error "$flop takes $source, which is no input register"
          }
          dict set written $flop [dict get $state $source]
        }
      }
    }
    foreach target $targets {
      foreach flop [dict get $banks $target] {
        if {![dict exists $written $flop]} {
          error "no value expected for $flop of $target"
        }
      }
    }
    dict for {flop value} $written {
      dict set state $flop [expr {1 - $value}]
    }
  } message]} {
    closing capture $top "case $case: $message" 0
  }
  dict set expected $case [list $targets $written]
  lappend states $state
}

# LOADS
# A bit driven at shift cycle t ends in the flop SHIFT - 1 - t places from the scan input.
file mkdir [dict get $options work]
set load_file [file join [dict get $options work] loads.mem]
set channel [open $load_file w]
puts $channel "// Generated by scripts/capture/capture.tcl from [join $netlists {, }]"
foreach state $states {
  foreach chain $chains {
    set flops [dict get $chain flops]
    set bits {}
    for {set cycle 0} {$cycle < $shift} {incr cycle} {
      set place [expr {$shift - 1 - $cycle}]
      if {$place >= [llength $flops]} {
        lappend bits 0
        continue
      }
      set flop [lindex $flops $place]
      set value [expr {[dict exists $state $flop] ? [dict get $state $flop] : 0}]
      lappend bits [expr {$value ^ [inversions_before $chain $place]}]
    }
    puts $channel [join $bits {}]
  }
}
close $channel

# RUN
set bench [file join $here capture_tb.sv]
if {[catch {
  set defines [concat [level_defines $top $netlists] CAPTURE_CASES=[llength $cases] CAPTURE_SHIFT=$shift]
  set files [concat [list +incdir+[file join $here .. netsim] $bench] $netlists [kit_models $netlists {}]]
  lassign [run_bench [dict get $options sim] [dict get $options work] capture_tb $files $defines \
    [list +loads=[file normalize $load_file]]] status log
} message]} {
  closing capture $top $message 0
}
if {$status != 0} {
  lappend failures "simulation ended with status $status"
  puts [join [lrange [split $log \n] end-15 end] \n]
}

# RESULTS
# Unload bit t is the flop L - 1 - t places from the scan input of a chain of L flops,
# inverted by every inverting element after it.
set passed 0
set written_bits 0
set case_index 0
foreach case $cases state $states {
  set unloaded {}
  set complete 1
  foreach chain $chains {
    set index [dict get $chain chain]
    if {![regexp "(?n)^unload $case_index chain $index: (\[01xz\]+)$" $log -> text]} {
      set complete 0
      continue
    }
    set flops [dict get $chain flops]
    set length [llength $flops]
    set odd [expr {[llength [dict get $chain inverted_after]] % 2}]
    for {set cycle 0} {$cycle < $length} {incr cycle} {
      set place [expr {$length - 1 - $cycle}]
      set bit [string index $text $cycle]
      if {$bit in {0 1}} {
        set bit [expr {$bit ^ $odd ^ [inversions_before $chain $place]}]
      }
      dict set unloaded [lindex $flops $place] $bit
    }
  }
  incr case_index
  if {!$complete} {
    lappend failures "case $case: no unload from the bench"
    continue
  }

  lassign [dict get $expected $case] targets written
  set ok 1
  foreach target $targets {
    set flops [dict get $banks $target]
    set right 0
    set kept 0
    foreach flop $flops {
      set value [dict get $unloaded $flop]
      if {$value eq [dict get $written $flop]} {
        incr right
      } elseif {$value eq [dict get $state $flop]} {
        incr kept
      }
    }
    incr written_bits $right
    set count [llength $flops]
    if {$right == $count} {
      puts "case $case: bank of $target written, $count of $count bits as expected"
    } else {
      set ok 0
      set verdict [expr {$right == 0 ? "not written" : "written in part"}]
      lappend failures "case $case: bank of $target $verdict, $right of $count bits as expected, $kept kept the loaded value"
    }
  }
  set changed {}
  set changed_gates {}
  set others 0
  dict for {gate flops} $banks {
    if {$gate in $targets} {
      continue
    }
    foreach flop $flops {
      incr others
      if {[dict get $unloaded $flop] ne [dict get $state $flop]} {
        lappend changed $flop
        if {$gate ni $changed_gates} {
          lappend changed_gates $gate
        }
      }
    }
  }
  if {$changed eq {}} {
    puts "case $case: $others bits of the other banks unchanged"
  } else {
    set ok 0
    set named [join [lrange $changed_gates 0 2] ", "]
    if {[llength $changed_gates] > 3} {
      append named " and [expr {[llength $changed_gates] - 3}] more"
    }
    lappend failures "case $case: [llength $changed] of $others bits of the other banks changed ([lindex $changed 0]), behind $named"
  }
  incr passed $ok
}

foreach failure $failures {
  puts "FAIL: $failure"
}
closing capture $top "$passed of [llength $cases] cases as expected, $written_bits bits written by the capture" \
  [expr {$failures eq {} && $passed == [llength $cases]}]
