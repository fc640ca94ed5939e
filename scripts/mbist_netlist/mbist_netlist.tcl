set here [file dirname [info script]]
source [file join $here .. netsim netsim.tcl]

set options [options $argv [dict create sim tools/netsim.sh work build/netsim/mbist top rxe_cluster \
  netlists {} models {} fail_cluster -1 fail_macro -1 dispatch_clear 0 limit 12000 seed 1]]
set top [dict get $options top]
set netlists [dict get $options netlists]
set models [dict get $options models]
set fail_cluster [dict get $options fail_cluster]
set fail_macro [dict get $options fail_macro]
set dispatch_clear [dict get $options dispatch_clear]
set failures {}
if {$dispatch_clear && $top ne "rxe_top"} {
  closing mbist_netlist $top "DISPATCH_ENABLE is a register of rxe_top alone" 0
}

# EXPECTED STATUS
# Cluster STATUS: bit 3 MBIST_DONE, bit 4 MBIST_FAIL, bits 9:5 class map and tables 0 to 3.
# Top STATUS: bits 3 and 4 alike, bits 8:5 clusters 0 to 3.
set failing [expr {$fail_macro >= 0}]
set macro_flags [expr {$failing ? 1 << $fail_macro : 0}]
if {$top eq "rxe_top"} {
  set nodes {0 1 2 3 4}
  foreach node {0 1 2 3} {
    set flags [expr {$node == $fail_cluster ? $macro_flags : 0}]
    dict set expected $node [list [expr {0x3f8}] [expr {0x8 | ($flags ? 0x10 : 0) | ($flags << 5)}]]
  }
  set cluster_flags [expr {$failing ? 1 << $fail_cluster : 0}]
  dict set expected 4 [list [expr {0x1f8}] [expr {0x8 | ($failing ? 0x10 : 0) | ($cluster_flags << 5)}]]
} else {
  set nodes {2}
  dict set expected 2 [list [expr {0x3f8}] [expr {0x8 | ($failing ? 0x10 : 0) | ($macro_flags << 5)}]]
}

# RUN
set bench [file join $here mbist_tb.sv]
set plusargs [list +limit=[dict get $options limit] +seed=[dict get $options seed]]
if {$dispatch_clear} {
  lappend plusargs +dispatch
}
if {[catch {
  set defines [level_defines $top $netlists]
  set files [concat [list +incdir+[file join $here .. netsim] $bench] $netlists $models [kit_models $netlists $models]]
  lassign [run_bench [dict get $options sim] [dict get $options work] mbist_tb $files $defines $plusargs] status log
} message]} {
  closing mbist_netlist $top $message 0
}
if {$status != 0} {
  lappend failures "simulation ended with status $status"
  puts [join [lrange [split $log \n] end-15 end] \n]
}

# RESULT AT THE PORTS
set summary "no result"
if {[regexp {(?n)^mbist: done after (\d+) cycles, fail (\S+)$} $log -> cycles fail]} {
  puts "mbist_done after $cycles cycles, mbist_fail $fail"
  set summary "done after $cycles cycles, mbist_fail $fail"
  if {$fail ne $failing} {
    lappend failures "mbist_fail $fail, $failing expected"
  }
} elseif {[regexp {(?n)^mbist: (not done.*)$} $log -> message]} {
  lappend failures $message
} else {
  lappend failures "no mbist result from the bench"
}

# STATUS OVER THE RING
foreach node $nodes {
  lassign [dict get $expected $node] mask value
  if {[regexp "(?n)^status node $node: (\[0-9a-f\]{4})$" $log -> text]} {
    scan $text %x read
    puts [format "STATUS of node %d: 0x%04x, bits 9:3 0x%02x, expected 0x%02x" $node $read \
      [expr {($read & $mask) >> 3}] [expr {$value >> 3}]]
    if {($read & $mask) != $value} {
      lappend failures [format "node %d STATUS 0x%04x, bits 9:3 expected 0x%02x" $node $read [expr {$value >> 3}]]
    }
  } elseif {[regexp "(?n)^status node $node: (.*)$" $log -> text]} {
    lappend failures "node $node STATUS: $text"
  } else {
    lappend failures "node $node STATUS not read"
  }
}

# END OF PASS
if {[regexp {(?n)^mbist: after mbist_en fell, done (\S+), fail (\S+)$} $log -> done fail]} {
  if {$done ne "0" || $fail ne "0"} {
    lappend failures "mbist_done $done, mbist_fail $fail after mbist_en fell"
  }
} else {
  lappend failures "no result after mbist_en fell"
}

# DISPATCH_ENABLE
# From release 1.2 the register is 0 after a core reset, and a pass that was handed over
# clears it, whether the pass ended or was stopped. The bench writes 0x5 before the
# ended pass and 0xa before the stopped one, and both writes must read back.
if {$dispatch_clear} {
  foreach {step value} {"after reset" 0x0 "before the pass" 0x5 "after the ended pass" 0x0
      "before the stopped pass" 0xa "after the stopped pass" 0x0} {
    if {[regexp "(?n)^dispatch $step: (\[0-9a-f\]{4})$" $log -> text]} {
      scan $text %x read
      puts [format "DISPATCH_ENABLE %s: 0x%x, expected 0x%x" $step $read $value]
      if {$read != $value} {
        lappend failures [format "DISPATCH_ENABLE 0x%x %s, 0x%x expected" $read $step $value]
      }
    } elseif {[regexp "(?n)^dispatch $step: (.*)$" $log -> text]} {
      lappend failures "DISPATCH_ENABLE $step: $text"
    } else {
      lappend failures "DISPATCH_ENABLE $step not read"
    }
  }
  if {[regexp {(?n)^mbist: stopped pass, done (\S+)$} $log -> done]} {
    if {$done ne "0"} {
      lappend failures "mbist_done $done in the stopped pass, so the pass was not stopped"
    }
  } else {
    lappend failures "no result of the stopped pass"
  }
}

foreach failure $failures {
  puts "FAIL: $failure"
}
closing mbist_netlist $top $summary [expr {$failures eq {}}]
