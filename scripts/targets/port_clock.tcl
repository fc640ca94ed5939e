source [file join [file dirname [info script]] flat_design.tcl]

# One corner a session, in the main mode, where every port register is clocked by clk
set ::clock_tree_built 1
read_sdc [file join $::env(SDC_DIR) func.sdc]
set_propagated_clock [all_clocks]
check_parasitics

# PORT REGISTERS
# The top's boundary registers, and the cluster registers at the far end of their paths.
# The fan-out and fan-in walks stop at the cluster instances' pins, so the cluster side is
# found from timed paths instead.
set boundary [get_cells -quiet -filter "is_sequential == true" {g_boundary*}]
set registers [dict create]
foreach cell $boundary {
  dict set registers [get_full_name $cell] top
}
set ends [concat \
  [find_timing_paths -from $boundary -path_delay max -group_path_count 100000 -endpoint_path_count 1] \
  [find_timing_paths -to $boundary -path_delay max -group_path_count 100000 -endpoint_path_count 1]]
foreach end $ends {
  foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
    set cell [get_property $pin instance]
    if {$cell eq "" || $cell eq "NULL"} {
      continue
    }
    set full [get_full_name $cell]
    if {[regexp {^(u_cluster[0-9]+)/} $full -> cluster] && [get_property $cell is_sequential]
        && ![get_property $cell is_macro]} {
      dict set registers $full $cluster
    }
  }
}

# CLOCK ARRIVAL
# Latest rising arrival of clk at each register's clock pin
set arrivals {}
set by_side [dict create]
dict for {register side} $registers {
  foreach pin [get_pins -quiet -of_objects [get_cells $register] -filter "is_register_clock == true"] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    lappend arrivals $arrival
    dict lappend by_side $side $arrival
  }
}

foreach side [concat top $clusters] {
  if {![dict exists $by_side $side]} {
    continue
  }
  set values [dict get $by_side $side]
  puts [format "clock: %-11s %4d port registers, insertion delay %.3f to %.3f ns, mean %.3f ns" $side [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# Both sides of every boundary must be found, or the skew would cover one level alone.
set sides [dict size $by_side]
set expected [expr {1 + [llength $clusters]}]
if {$sides < $expected} {
  puts "target: levels and copies with port registers found $sides, limit $expected (top and every cluster): FAIL"
  exit 1
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set spread [expr {max([tcl::mathfunc::max {*}$arrivals] - $mean, $mean - [tcl::mathfunc::min {*}$arrivals])}]
puts [format "clock: mean insertion delay at %d port registers %.3f ns (%s)" [llength $arrivals] $mean $corner]
set limit 0.3
set ok [expr {$spread <= $limit}]
if {!$ok} {
  incr failures
}
puts [format "target: port register skew across the hierarchy %s %.3f ns from the mean, limit %.3f ns: %s" \
  $corner $spread $limit [expr {$ok ? "PASS" : "FAIL"}]]
if {$failures > 0} {
  exit 1
}
