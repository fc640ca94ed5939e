source $::env(FLOW_DIR)/common/libraries.tcl

# DESIGN
# The top's routed netlist with the cluster's routed netlist under each cluster instance
read_corner_liberty $::env(POWER_CORNER)
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(CLUSTER_NETLIST)
link_design -hier rxe_top

set clusters [lsort [lmap cell [get_cells -filter "is_hierarchical == true" *] {get_full_name $cell}]]
if {[llength $clusters] != 4} {
  error "expected four cluster instances, found [llength $clusters]"
}

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach cluster $clusters {
  read_spef -path $cluster $::env(CLUSTER_SPEF)
}

# ACTIVITY
# The dump holds the nets of the top and of each cluster instance, and every pin takes the
# activity of its net.
read_vcd -nets -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

set clock_pin [lindex [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"] 0]
lassign [get_property $clock_pin activity] density duty origin

# CONSTRAINTS
# Port drivers and loads of the function mode. Once its clocks are defined, the clock tree
# ahead of the gates runs at the clock's own rate and no longer counts as annotated, while
# every gated clock keeps the dump's activity, so a stopped cluster clock stays stopped.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The dump must run clk at the constraints' period.
set period [get_property [get_clocks clk] period]
set measured [expr {$density > 0 ? 2.0 / $density * 1e9 : 0.0}]
puts [format "clock: clk at %s from %s, period %.4f ns in the dump against %.4f ns" \
  [get_full_name $clock_pin] $origin $measured $period]
if {$origin ne "vcd" || abs($measured - $period) > 0.01 * $period} {
  error "the dump does not run clk at its period"
}

# POWER AND ANNOTATION BY INSTANCE
# Each leaf cell counts to the cluster instance it lies in, or to the top's own cells, and
# to the SRAMs when its Liberty cell is a memory. Every connected pin of a leaf cell counts,
# clock pins included.
set parts [concat rxe_top $clusters]
foreach part $parts {
  foreach kind {cells sram} {
    dict set power $part $kind {0.0 0.0 0.0 0.0}
  }
  dict set pins $part 0
  dict set annotated $part 0
}
set scene [sta::cmd_scene]
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  set name [get_full_name $inst]
  set part [lindex [split $name /] 0]
  if {$part ni $clusters} {
    set part rxe_top
  }
  set library_cell [get_lib_cells -quiet -of_objects $inst]
  if {$library_cell eq ""} {
    error "no Liberty cell for $name ([get_property $inst ref_name])"
  }
  set kind [expr {[get_property $library_cell is_memory] ? "sram" : "cells"}]
  dict set power $part $kind [lmap sum [dict get $power $part $kind] value [sta::instance_power $inst $scene] {
    expr {$sum + $value}
  }]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[llength [get_nets -quiet -of_objects $pin]] == 0} {
      continue
    }
    dict incr pins $part
    if {[lindex [get_property $pin activity] 2] eq "vcd"} {
      dict incr annotated $part
    }
  }
}

# The parts must add up to the design's own total.
set design_total [lindex [sta::design_power $scene] 3]
set parts_total 0.0
foreach part $parts {
  foreach kind {cells sram} {
    set parts_total [expr {$parts_total + [lindex [dict get $power $part $kind] 3]}]
  }
}
if {abs($parts_total - $design_total) > 1e-3 * $design_total} {
  error "instances add up to $parts_total W, the design to $design_total W"
}

# REPORTS
set report $::env(POWER_REPORT)
report_power -digits 5 > $report
report_power -highest_power_instances 20 >> $report
foreach part $parts {
  set line [format "power: %s corner %s" $part $::env(POWER_CORNER)]
  foreach kind {cells sram} {
    lassign [dict get $power $part $kind] internal switching leakage total
    append line [format " %s %.6e %.6e %.6e %.6e" $kind $internal $switching $leakage $total]
  }
  append line [format " pins %d annotated %d" [dict get $pins $part] [dict get $annotated $part]]
  puts $line
}
