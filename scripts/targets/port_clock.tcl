source [file join [file dirname [info script]] flat_design.tcl]

# One corner a session, in the main mode, where every port register is clocked by clk
set corner $::env(CORNER)
set name [string toupper $corner]
read_sdc [file join $::env(SDC_DIR) func.sdc]
read_sdc -mode func [file join $::env(SDC_DIR) func.sdc]
define_scene func_$corner -mode func -liberty [concat $::env(CELL_LIB_$name) $::env(SRAM_LIBS_$name)]
set_propagated_clock [all_clocks]

# PORT REGISTERS
# The top's boundary registers and the cluster registers that they feed or are fed by
set boundary [get_cells -quiet -filter "is_sequential == true" {g_boundary*}]
set registers [dict create]
foreach cell $boundary {
  dict set registers [get_full_name $cell] top
}
foreach cell [concat [get_fanout -from [get_pins -of_objects $boundary -filter "direction == output"] -endpoints_only -only_cells] \
                     [get_fanin -to [get_pins -of_objects $boundary -filter "direction == input"] -startpoints_only -only_cells]] {
  set full [get_full_name $cell]
  if {[regexp {^(u_cluster[0-9]+)/} $full -> cluster] && [get_property $cell is_sequential]} {
    dict set registers $full $cluster
  }
}

# CLOCK ARRIVAL
# Latest rising arrival of clk at each register's clock pin
set arrivals {}
set by_side [dict create]
dict for {register side} $registers {
  foreach pin [get_pins -quiet -of_objects [get_cells $register] -filter "is_register_clock == true"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    lappend arrivals $arrival
    dict lappend by_side $side $arrival
  }
}
# Both sides of the boundary must be found, or the skew would cover one level alone.
set sides [llength [dict keys $by_side]]
if {$sides < 5} {
  puts "target: levels and copies with port registers found $sides, limit 5 (top and four clusters): FAIL"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set spread [expr {max([tcl::mathfunc::max {*}$arrivals] - $mean, $mean - [tcl::mathfunc::min {*}$arrivals])}]
dict for {side values} $by_side {
  puts [format "clock: %-11s %4d port registers, insertion delay %.3f to %.3f ns" $side [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts [format "clock: mean insertion delay at %d port registers %.3f ns (%s)" [llength $arrivals] $mean $corner]
set limit 0.3
puts [format "target: port register skew across the hierarchy %s %.3f ns from the mean, limit %.3f ns: %s" \
  $corner $spread $limit [expr {$spread <= $limit ? "PASS" : "FAIL"}]]
if {$spread > $limit || $sides < 5} {
  exit 1
}
