source [file join [file dirname [info script]] common.tcl]

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# KEEP-OUT
# The largest hard placement blockage. Channels carry soft ones.
set keepout {}
set largest 0.0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set area [expr {double([$box dx]) * [$box dy]}]
  if {$area > $largest} {
    set largest $area
    set keepout $box
  }
}
if {$keepout eq {}} {
  target "keep-out" "no hard placement blockage" "one" 0
  finish
}
set x0 [$keepout xMin]
set y0 [$keepout yMin]
set x1 [$keepout xMax]
set y1 [$keepout yMax]
puts [format "keep-out: %.2f %.2f to %.2f %.2f um" [um $x0] [um $y0] [um $x1] [um $y1]]

# SIZE
set share [expr {100.0 * $largest / (double([$die dx]) * [$die dy])}]
target "keep-out share of the outline" [format %.2f%% $share] "4% +/- 0.5" [expr {abs($share - 4.0) <= 0.5}]

# PLACE
# South half, east of every cluster, and clear of the outline's centre.
set east_of_clusters [$die xMin]
foreach inst [$block getInsts] {
  if {[is_cluster $inst]} {
    set east_of_clusters [expr {max($east_of_clusters, [[$inst getBBox] xMax])}]
  }
}
set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
target "keep-out north edge" [format "%.2f um" [um $y1]] [format "%.2f um (south half)" [um $middle_y]] [expr {$y1 <= $middle_y}]
target "keep-out west edge" [format "%.2f um" [um $x0]] [format "%.2f um (east column)" [um $east_of_clusters]] \
  [expr {$x0 >= $east_of_clusters}]
set centred [expr {$x0 <= $middle_x && $x1 >= $middle_x && $y0 <= $middle_y && $y1 >= $middle_y}]
target "keep-out off the outline's centre" [expr {$centred ? "covers it" : "clear"}] "clear" [expr {!$centred}]

# ROUTING BLOCKAGES
set blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set open {}
foreach layer $blocked_layers {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $x0 && [$box yMin] <= $y0
        && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend open $layer
  }
}
target "layers without a routing blockage over the keep-out" [expr {[llength $open] ? $open : "none"}] "none" \
  [expr {[llength $open] == 0}]

# CELLS INSIDE
set inside {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
    lappend inside [$inst getName]
  }
}
target "cells inside the keep-out" [llength $inside] 0 [expr {[llength $inside] == 0}]
if {[llength $inside] > 0} {
  puts "keep-out: cells inside: [lrange $inside 0 9]"
}

# METAL INSIDE
# Signal wires, supply wires and pins on Metal1 to TopMetal1. A via counts by its bounding
# box, on the layer below its cut.
proc shape_layer {shape} {
  if {![$shape isVia]} {
    return [[$shape getTechLayer] getName]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getBlockVia]
  }
  return [[$via getBottomLayer] getName]
}

set shapes {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $iterator begin $wire
    while {[$iterator next $shape]} {
      set layer [shape_layer $shape]
      if {$layer in $blocked_layers && [overlaps $shape $x0 $y0 $x1 $y1]} {
        lappend shapes "[$net getName] $layer"
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [shape_layer $box]
      if {$layer in $blocked_layers && [overlaps $box $x0 $y0 $x1 $y1]} {
        lappend shapes "[$net getName] $layer"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] in $blocked_layers && [overlaps $box $x0 $y0 $x1 $y1]} {
        lappend shapes "[$bterm getName] pin"
      }
    }
  }
}
target "Metal1 to TopMetal1 shapes inside the keep-out" [llength $shapes] 0 [expr {[llength $shapes] == 0}]
if {[llength $shapes] > 0} {
  puts "keep-out: shapes inside: [lrange [lsort -unique $shapes] 0 9]"
}
finish
