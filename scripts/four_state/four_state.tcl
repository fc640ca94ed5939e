set here [file dirname [info script]]
source [file join $here .. netsim netsim.tcl]
source [file join $here .. netsim clock_gates.tcl]

set options [options $argv [dict create sim tools/netsim.sh work build/netsim/four_state top rxe_cluster \
  netlists {} run_cycles 200 seed 1 dispatch_enable -1]]
set top [dict get $options top]
set netlists [dict get $options netlists]
set failures {}
set controls [expr {$top eq "rxe_top"
  ? {s0_axis_tready s1_axis_tready m_axis_tvalid ring_out_valid mbist_done mbist_fail}
  : {cred_valid vrd_valid busy wake ring_out_valid mbist_done mbist_fail}}]

# CLOCK GATES
set include [file join [dict get $options work] gates.svh]
if {[catch {
  read_netlists $netlists
  set gates [clock_gate_paths $top]
  write_gate_include $include $gates [join $netlists {, }]
} message]} {
  closing four_state $top $message 0
}

# RUN
set bench [file join $here four_state_tb.sv]
if {[catch {
  set defines [level_defines $top $netlists]
  set files [concat [list +incdir+[file join $here .. netsim] +incdir+[file dirname $include] $bench] $netlists \
    [kit_models $netlists {}]]
  lassign [run_bench [dict get $options sim] [dict get $options work] four_state_tb $files $defines \
    [list +run_cycles=[dict get $options run_cycles] +seed=[dict get $options seed] \
      +dispatch_enable=[dict get $options dispatch_enable]]] status log
} message]} {
  closing four_state $top $message 0
}
if {$status != 0} {
  lappend failures "simulation ended with status $status"
  puts [join [lrange [split $log \n] end-15 end] \n]
}

# RESULT
set known 0
foreach name $controls {
  if {[regexp "(?n)^output $name: (.*)$" $log -> state]} {
    puts "$name: $state"
    if {$state eq "known"} {
      incr known
    } else {
      lappend failures "$name $state"
    }
  } else {
    lappend failures "$name: no result from the bench"
  }
}
set gates_known 0
set index 0
foreach gate $gates {
  if {[regexp "(?n)^gate $index: known$" $log]} {
    incr gates_known
  } elseif {[regexp "(?n)^gate $index: (unknown at .*)$" $log -> state]} {
    puts "$gate: $state"
    lappend failures "gate $gate $state"
  } else {
    lappend failures "gate $gate: no result from the bench"
  }
  incr index
}
set samples 0
regexp {(?n)^gate samples: (\d+)$} $log -> samples
if {$gates ne {}} {
  puts "clock gates: $gates_known of [llength $gates] known, latch and output, at $samples samples each"
  if {$samples == 0} {
    lappend failures "clock gates never sampled"
  }
}
regexp {(?n)^checked (\d+) edges} $log -> edges
if {[dict get $options dispatch_enable] >= 0} {
  if {![regexp {(?n)^dispatch enabled: TREADY seen on both ports} $log]} {
    lappend failures "dispatch enabled, but TREADY was not seen high on both ports"
  }
}
foreach failure $failures {
  puts "FAIL: $failure"
}
set outputs "$known of [llength $controls] control outputs"
if {$gates ne {}} {
  append outputs " and $gates_known of [llength $gates] clock gates"
}
closing four_state $top "$outputs known after reset, [dict get $options run_cycles] cycles" \
  [expr {$failures eq {}}]
