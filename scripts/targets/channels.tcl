source [file join [file dirname [info script]] common.tcl]

# Clusters from west to east, and the gap between each pair of neighbours
set clusters {}
foreach inst [$block getInsts] {
  if {[is_cluster $inst]} {
    lappend clusters [list [[$inst getBBox] xMin] $inst]
  }
}
set clusters [lsort -integer -index 0 $clusters]
if {[llength $clusters] != 4} {
  target "cluster instances" [llength $clusters] 4 0
  finish
}

set limit 30.0
set widest 0.0
for {set index 1} {$index < [llength $clusters]} {incr index} {
  set west [lindex $clusters $index-1 1]
  set east [lindex $clusters $index 1]
  set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  puts [format "channels: %s to %s %.2f um" [$west getName] [$east getName] $gap]
  set widest [expr {max($widest, $gap)}]
  if {$gap <= 0} {
    target "channel [$west getName] to [$east getName]" [format "%.2f um" $gap] "above 0 um" 0
  }
}
target "widest channel between clusters" [format "%.2f um" $widest] [format "%.0f um" $limit] [expr {$widest <= $limit}]
finish
