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
