source [file join [file dirname [info script]] common.tcl]

set width [um [$die dx]]
set height [um [$die dy]]
set ratio [expr {$width / $height}]
puts [format "outline: %.2f x %.2f um" $width $height]

set goal 1.5
set tolerance 0.05
target "outline aspect ratio" [format %.3f:1 $ratio] [format "%.2f:1 +/- %.2f" $goal $tolerance] \
  [expr {abs($ratio - $goal) <= $tolerance}]
finish
