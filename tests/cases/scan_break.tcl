set here [file dirname [info script]]
source [file join $here netlist_edit.tcl]
source [file join $here .. .. scripts scan_shift trace_chains.tcl]
if {[llength $argv] < 5 || [lindex $argv 3] ni {link enable}} {
  error "usage: scan_break.tcl GOOD BAD TOP link|enable CHAIN \[BLOCK_NETLIST...\]"
}
lassign $argv good bad top kind chain
read_netlists [concat [list $good] [lrange $argv 5 end]]
set traced [lindex [trace_chains $top] $chain]
set flops [dict get $traced flops]
if {[dict get $traced error] ne ""} {
  error "chain $chain of $good does not trace: [dict get $traced error]"
}

# Flops inside a hardened block are left alone, since an edit there changes every copy.
set own [lsearch -all -inline -not $flops */*]
if {$own eq {}} {
  error "chain $chain has no flop outside the blocks"
}
set victim [lindex $own [expr {[llength $own] / 2}]]

# A tied scan input cuts the chain, and a tied scan enable makes the flop capture its
# functional input during shift, which the trace cannot see.
set pin [dict get {link SCD enable SCE} $kind]

set statements [read_statements $good]
edit_instance statements $victim {
  set statement [tie_pin $statement $pin "1'b0"]
}
write_statements $bad $statements
puts "chain $chain: $pin of flop [expr {[lsearch -exact $flops $victim] + 1}] of [llength $flops] tied low"
