source [file join [file dirname [info script]] common.tcl]
source $::env(FLOW_DIR)/cluster/config.tcl

# Standard-cell area over the core less the macros and their halos, clipped to the core.
# Fill and tap cells do not count.
set halo [expr {round($macro_halo * $dbu)}]
set blocked 0.0
set cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
    set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
    set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
    set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
    set blocked [expr {$blocked + double($x1 - $x0) * ($y1 - $y0)}]
  } elseif {![$master isFiller] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
  }
}
set available [expr {double([$core dx]) * [$core dy] - $blocked}]
set utilization [expr {100.0 * $cells / $available}]
puts [format "utilization: cells %.0f um2, core less macros and halos %.0f um2" [expr {$cells / $dbu / $dbu}] [expr {$available / $dbu / $dbu}]]

set goal 53.0
set tolerance 1.0
target "cluster utilization" [format %.1f%% $utilization] [format "%.0f%% +/- %.0f" $goal $tolerance] \
  [expr {abs($utilization - $goal) <= $tolerance}]
finish
