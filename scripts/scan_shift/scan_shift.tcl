set here [file dirname [info script]]
source [file join $here .. netsim netsim.tcl]
source [file join $here trace_chains.tcl]
source [file join $here .. netsim clock_gates.tcl]

set options [options $argv [dict create sim tools/netsim.sh work build/netsim/scan top rxe_cluster \
  netlists {} expect {} seed 1]]
set top [dict get $options top]
set netlists [dict get $options netlists]
set failures {}

# CHAINS IN THE NETLIST
foreach netlist $netlists {
  if {![file exists $netlist]} {
    closing scan_shift $top "missing netlist $netlist" 0
  }
}
read_netlists $netlists
if {![info exists ::modules($top)]} {
  closing scan_shift $top "no module $top in $netlists" 0
}
set chains [trace_chains $top]
set total [count_scan_flops $top]
if {$::spare_flops > 0} {
  puts "spare flops: $::spare_flops with a tied clock and no output, on no chain"
}
set traced {}
set on_chains {}
foreach chain $chains {
  set index [dict get $chain chain]
  set length [llength [dict get $chain flops]]
  if {[dict get $chain error] ne ""} {
    lappend failures "trace: [dict get $chain error]"
    dict set traced $index {}
  } else {
    dict set traced $index [list $length [expr {[dict get $chain inversions] % 2}]]
  }
  lappend on_chains {*}[dict get $chain flops]
  if {[dict get $chain error] eq ""} {
    puts "traced chain $index: $length flops from [dict get $chain input], [dict get $chain inversions] inversions"
  }
}
set listed [llength $on_chains]
set distinct [llength [lsort -unique $on_chains]]
if {$distinct != $listed} {
  lappend failures "trace: [expr {$listed - $distinct}] flops lie on two chains"
}
if {$distinct != $total} {
  lappend failures "trace: $distinct of $total scan flops lie on a chain"
}
set expected_chains [expr {$top eq "rxe_top" ? 8 : 2}]
if {[llength $chains] != $expected_chains} {
  lappend failures "trace: [llength $chains] chains, $expected_chains expected"
}
set stated [dict get $options expect]
if {$stated ne {}} {
  foreach length $stated chain $chains {
    if {$length != [llength [dict get $chain flops]]} {
      lappend failures "chain [dict get $chain chain]: $length flops stated by the flow, [llength [dict get $chain flops]] traced"
    }
  }
}

# GATED FLOPS
# Every flop behind a clock gate must lie on a chain, and the gate must pass every shift
# edge, which the bench counts at its output.
set gates [gated_flops $top]
set include [file join [dict get $options work] gates.svh]
write_gate_include $include [dict keys $gates] [join $netlists {, }]

# SHIFT
# The bench looks for the latency itself, up to a bound well past the traced lengths,
# so that a chain the trace misreads still shows its real length.
set longest 0
foreach chain $chains {
  set longest [expr {max($longest, [llength [dict get $chain flops]])}]
}
if {$failures ne {}} {
  set longest $total
}
set search [expr {$longest + 64}]
set bits [expr {2 * $search + 64}]
set bench [file join $here scan_shift_tb.sv]
if {[catch {
  set defines [level_defines $top $netlists]
  set files [concat [list +incdir+[file join $here .. netsim] +incdir+[file dirname $include] $bench] $netlists \
    [kit_models $netlists {}]]
  lassign [run_bench [dict get $options sim] [dict get $options work] scan_shift_tb $files $defines \
    [list +bits=$bits +longest=$search +seed=[dict get $options seed]]] status log
} message]} {
  closing scan_shift $top $message 0
}
if {$status != 0} {
  lappend failures "simulation ended with status $status"
  puts [join [lrange [split $log \n] end-15 end] \n]
}

set lengths {}
foreach chain $chains {
  set index [dict get $chain chain]
  if {[regexp "(?n)^chain $index: length (\\d+), inverted (\\d), (\\d+) bits compared" $log -> length inverted compared]} {
    puts "shifted chain $index: $length flops, $compared bits intact[expr {$inverted ? ", inverted" : ""}]"
    lappend lengths $length
    set trace [dict get $traced $index]
    if {$trace ne {} && $trace ne [list $length $inverted]} {
      lappend failures "chain $index: shifts through $length flops (inverted $inverted), traced [lindex $trace 0] (inverted [lindex $trace 1])"
    }
  } elseif {[regexp "(?n)^chain $index: (no latency.*)$" $log -> message]} {
    puts "shifted chain $index: $message"
    lappend failures "chain $index: pattern lost, $message"
  } else {
    lappend failures "chain $index: no result from the bench"
  }
}

# GATES DURING THE SHIFT
# A gated flop shifted when its chain kept the pattern at the traced length and its gate
# passed every shift edge.
set on_chain_set {}
foreach flop $on_chains {
  dict set on_chain_set $flop 1
}
set intact {}
foreach chain $chains {
  set index [dict get $chain chain]
  if {[regexp "(?n)^chain $index: length (\\d+), inverted (\\d)," $log -> length inverted]
      && [dict get $traced $index] eq [list $length $inverted]} {
    foreach flop [dict get $chain flops] {
      dict set intact $flop 1
    }
  }
}
set index 0
set group_gates {}
set group_flops {}
set group_off {}
set group_shifted {}
dict for {gate flops} $gates {
  set group [gate_group $gate]
  set open 0
  if {[regexp "(?n)^gate $index: (\\d+) of (\\d+) shift edges$" $log -> passed edges]} {
    if {$edges > 0 && $passed == $edges} {
      set open 1
    } else {
      lappend failures "gate $gate: open on $passed of $edges shift edges"
    }
  } else {
    lappend failures "gate $gate: no result from the bench"
  }
  dict incr group_gates $group
  dict incr group_flops $group [llength $flops]
  dict incr group_shifted $group 0
  foreach flop $flops {
    if {![dict exists $on_chain_set $flop]} {
      dict lappend group_off $group $flop
    }
    if {$open && [dict exists $intact $flop]} {
      dict incr group_shifted $group
    }
  }
  incr index
}
foreach group [group_order [dict keys $group_gates]] {
  set flops [dict get $group_flops $group]
  set shifted [dict get $group_shifted $group]
  set off [expr {[dict exists $group_off $group] ? [dict get $group_off $group] : {}}]
  puts "gated $group: gates [dict get $group_gates $group], flops $flops, on chains [expr {$flops - [llength $off]}], shifted $shifted"
  if {$off ne {}} {
    lappend failures "gated $group: [llength $off] of $flops flops on no chain ([lindex $off 0])"
  }
  if {$shifted < $flops} {
    lappend failures "gated $group: [expr {$flops - $shifted}] of $flops flops not shifted"
  }
}
if {[dict size $gates] > 0 && [regexp {(?n)^shift edges: (\d+)$} $log -> edges]} {
  puts "clock gates: [dict size $gates], each open on $edges shift edges unless stated below"
}

foreach failure $failures {
  puts "FAIL: $failure"
}
set count [llength $chains]
set summary "$count chains, [join $lengths [expr {$count > 2 ? {, } : { and }}]] flops"
if {[llength $lengths] < $count} {
  append summary ", [expr {$count - [llength $lengths]}] lost"
}
if {[dict size $gates] > 0} {
  set gated 0
  foreach flops [dict values $gates] {
    incr gated [llength $flops]
  }
  append summary ", $gated behind [dict size $gates] clock gates"
}
closing scan_shift $top $summary [expr {$failures eq {}}]
