source [file join [file dirname [info script]] netlist_edit.tcl]
if {[llength $argv] != 6} {
  error "usage: mbist_stuck_bit.tcl GOOD BAD MODEL INSTANCE BIT VALUE"
}
lassign $argv good bad model instance bit value

proc read_file {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# NETLIST
# The variant of the kit's model gets a name of its own, so only this instance uses it.
set statements [read_statements $good]
set master {}
edit_instance statements $instance {
  regexp {^\s*(\S+)} $statement -> master
  regsub {^(\s*)(\S+)} $statement "\\1\\2_stuck" statement
}
write_statements $bad $statements

# MODEL
set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram verilog]
set wrapper [read_file [file join $kit $master.v]]
set core [read_file [file join $kit RM_IHPSG13_1P_core_behavioral_bm_bist.v]]
if {![regsub "\\mmodule\\s+$master\\M" $wrapper "module ${master}_stuck" wrapper]
    || ![regsub -all {\mSRAM_1P_behavioral_bm_bist\M} $wrapper SRAM_1P_behavioral_bm_bist_stuck wrapper]} {
  error "kit model of $master not as expected"
}
if {![regsub {\mmodule\s+SRAM_1P_behavioral_bm_bist\M} $core "module SRAM_1P_behavioral_bm_bist_stuck" core]} {
  error "kit core model not as expected"
}
set mask "({{(P_DATA_WIDTH-1){1'b0}}, 1'b1} << $bit)"
set stuck [expr {$value ? "dr_r | $mask" : "dr_r & ~$mask"}]
if {[regsub {assign\s+A_DOUT\s*=\s*dr_r\s*;} $core "assign A_DOUT = $stuck;" core] != 1} {
  error "kit core model has no single read data assignment"
}
file mkdir [file dirname $model]
set channel [open $model w]
puts $channel "// Written by tests/cases/mbist_stuck_bit.tcl from the kit's model: A_DOUT\[$bit\] stuck at $value."
puts $channel $wrapper
puts $channel $core
close $channel
puts "model ${master}_stuck: A_DOUT\[$bit\] stuck at $value, in $model"
