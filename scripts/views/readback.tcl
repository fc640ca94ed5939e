# A view as an integrator reads it: the technology LEF, the block's abstract and one Liberty
# file in a fresh session, then one instance of the block linked from them.
read_lef $::env(TECH_LEF)
read_lef $::env(READBACK_LEF)
read_liberty $::env(READBACK_LIB)

set output [open $::env(READBACK_OUT) w]
set level $::env(READBACK_LEVEL)

# ABSTRACT
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  error "no macro $level in [file tail $::env(READBACK_LEF)]"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts $output "macro\t$level\t[$master getType]\t[expr {[$master getWidth] / double($dbu)}]\t[expr {[$master getHeight] / double($dbu)}]"
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      lappend shapes [list [$layer getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        {expr {$value / double($dbu)}}]]
    }
  }
  puts $output "lef_pin\t[$mterm getName]\t[string tolower [$mterm getIoType]]\t[string tolower [$mterm getSigType]]\t$shapes"
}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} {
    puts $output "obstruction\t[$layer getName]\t[join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      {expr {$value / double($dbu)}}] \t]"
  }
}

# LIBERTY
set library [lindex [get_libs *] end]
set cells [get_lib_cells [get_name $library]/*]
if {[llength $cells] != 1} {
  error "expected one cell in [get_name $library], found [llength $cells]"
}
puts $output "library\t[get_name $library]\t[get_name [lindex $cells 0]]"
foreach pin [get_lib_pins [get_name $library]/$level/*] {
  puts $output "lib_pin\t[get_name $pin]\t[get_property $pin direction]"
}

# The arcs are listed from an instance of the block, linked from the Liberty cell. Messages
# after this point come from the unconnected instance, not from the views.
puts "readback: linking"
set wrapper [file join [file dirname $::env(READBACK_OUT)] wrapper_$level.v]
set channel [open $wrapper w]
puts $channel "module wrapper ();\n  $level u_view ();\nendmodule"
close $channel
read_verilog $wrapper
link_design wrapper
foreach edge [get_timing_edges -of_objects [get_cells u_view]] {
  if {![regexp {^u_view/(\S+) -> u_view/(\S+) (.+)$} [get_full_name $edge] whole from to role]} {
    error "cannot read the arc [get_full_name $edge]"
  }
  puts $output "arc\t$from\t$to\t$role"
}
close $output
puts "readback: done"
