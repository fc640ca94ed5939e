# PIN POSITIONS OF AN EARLIER RELEASE
# Every signal pin at the centre, layer and size that the table gives. The table must name
# every signal port of the block.
proc place_pins_from {block file} {
  set table [open $file]
  set placed 0
  while {[gets $table line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign [split $line "\t"] name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr placed
  }
  close $table
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
      incr ports
    }
  }
  if {$placed != $ports} {
    error "pins: $placed pins in $file for $ports signal ports"
  }
  puts "floorplan: $placed pins placed as in [file tail $file]"
}

# PIN ORDER OF AN EARLIER RELEASE
# The pins keep the places that the placer gave this outline, and each edge's places are
# dealt out again so that its pins stand in the order of the table (an earlier release's
# positions). A place keeps its layer and size.
proc order_pins_as {block file} {
  set table [open $file]
  set along [dict create]
  while {[gets $table line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign [split $line "\t"] name layer x y width height
    dict set along $name [list $x $y]
  }
  close $table
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set edges [dict create N {} S {} W {} E {}]
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {![dict exists $along $name]} {
      error "pins: $name is not in [file tail $file]"
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set place [list $x $y [[$box getTechLayer] getName] [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
    set distance [dict create \
      N [expr {[$die yMax] / double($dbu) - $y}] S [expr {$y - [$die yMin] / double($dbu)}] \
      W [expr {$x - [$die xMin] / double($dbu)}] E [expr {[$die xMax] / double($dbu) - $x}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $distance] 0]
    dict lappend edges $edge [list $name $place]
  }
  set moved 0
  dict for {edge pins} $edges {
    set coordinate [expr {$edge in {N S} ? 0 : 1}]
    set places [lsort -real -index $coordinate [lmap pin $pins {lindex $pin 1}]]
    set names [lmap pin [lsort -real -index 1 [lmap pin $pins {
      list [lindex $pin 0] [lindex [dict get $along [lindex $pin 0]] $coordinate]
    }]] {lindex $pin 0}]
    foreach name $names place $places {
      lassign $place x y layer width height
      place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
      incr moved
    }
  }
  puts "floorplan: $moved pins ordered along their edges as in [file tail $file]"
}
