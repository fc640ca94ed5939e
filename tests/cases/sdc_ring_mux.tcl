if {[llength $argv] != 3 || [lindex $argv 2] ni {cut free}} {
  error "usage: sdc_ring_mux.tcl GOOD_FOLDER BAD_FOLDER cut|free"
}
lassign $argv good bad kind

# A copy of the top's constraints with the ring clock muxes set wrong in shift. With cut, the
# muxes lose their clk input in place of the ring_clk one, which leaves the ring registers
# without a clock. With free, test_mode and the muxes are left alone, so that both clocks
# reach the ring registers.
set edits [dict get {
  cut {{set_disable_timing -from A0 -to X $clock_muxes} {set_disable_timing -from A1 -to X $clock_muxes}}
  free {{set_case_analysis 1 [get_ports test_mode]} {} {set_disable_timing -from A0 -to X $clock_muxes} {}}
} $kind]

file mkdir $bad
foreach file [glob -directory $good *] {
  file copy -force $file $bad
}
set name [file join $bad common.tcl]
set channel [open $name]
set text [read $channel]
close $channel
foreach {old new} $edits {
  set at [string first $old $text]
  if {$at < 0} {
    error "no line '$old' in [file join $good common.tcl]"
  }
  set text [string replace $text $at [expr {$at + [string length $old] - 1}] $new]
}
set channel [open $name w]
puts -nonewline $channel $text
close $channel
