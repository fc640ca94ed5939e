set here [file dirname [info script]]
source [file join $here .. netsim netsim.tcl]
source [file join $here .. scan_shift trace_chains.tcl]

set options [options $argv [dict create top rxe_cluster netlists {} out {}]]
set top [dict get $options top]
set netlists [dict get $options netlists]
set out [dict get $options out]
if {$out eq ""} {
  closing scan_chains $top "no output file given" 0
}

# TRACE
foreach netlist $netlists {
  if {![file exists $netlist]} {
    closing scan_chains $top "missing netlist $netlist" 0
  }
}
read_netlists $netlists
if {![info exists ::modules($top)]} {
  closing scan_chains $top "no module $top in $netlists" 0
}
set chains [trace_chains $top]
set total [count_scan_flops $top]

set failures {}
set on_chains 0
foreach chain $chains {
  if {[dict get $chain error] ne ""} {
    lappend failures "chain [dict get $chain chain]: [dict get $chain error]"
  }
  incr on_chains [llength [dict get $chain flops]]
}
if {$chains eq {}} {
  lappend failures "no scan_out port"
}
if {$failures eq {} && $on_chains != $total} {
  lappend failures "$on_chains of $total scan flops lie on a chain"
}
if {$failures ne {}} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  closing scan_chains $top "no description written" 0
}

# WRITE
# Polarity is that of the scan input. An inversion record follows the flop that it
# inverts after, so reading the file from the top walks the chain from scan_in.
file mkdir [file dirname $out]
set channel [open $out.new w]
puts $channel "# $top scan chains from [join $netlists { and }]"
set summary {}
foreach chain $chains {
  set index [dict get $chain chain]
  set flops [dict get $chain flops]
  set points [dict get $chain inverted_after]
  set polarity [expr {[dict get $chain inversions] % 2 ? "inverted" : "same"}]
  puts $channel "chain $index [dict get $chain input] scan_out\[$index\] [llength $flops] $polarity"

  set running same
  set position 0
  set point 0
  while 1 {
    while {$point < [llength $points] && [lindex $points $point 0] == $position} {
      set after [expr {$position ? [lindex $flops $position-1] : [dict get $chain input]}]
      set running [expr {$running eq "same" ? "inverted" : "same"}]
      puts $channel "inversion $index $position $after [lindex $points $point 1] $running"
      incr point
    }
    if {$position == [llength $flops]} {
      break
    }
    incr position
    puts $channel "flop $index $position [lindex $flops $position-1] $running"
  }
  lappend summary "chain $index: [llength $flops] flops, [llength $points] inversions, $polarity at scan_out"
}
close $channel
file rename -force $out.new $out

puts [join $summary \n]
closing scan_chains $top "[llength $chains] chains written to $out" 1
