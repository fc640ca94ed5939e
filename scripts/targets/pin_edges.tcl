source [file join [file dirname [info script]] common.tcl]

# Edge of each signal pin, from the side of the outline that its shapes touch
proc pin_edge {bterm} {
  set die $::die
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMax] == [$die yMax]} {
        return north
      } elseif {[$box yMin] == [$die yMin]} {
        return south
      } elseif {[$box xMin] == [$die xMin]} {
        return west
      } elseif {[$box xMax] == [$die xMax]} {
        return east
      }
    }
  }
  return none
}

# Port patterns and their edge, first match wins
if {$::env(CHECK_LEVEL) eq "rxe_top"} {
  set sides {
    {s0_axis_* s1_axis_*} west
    {m_axis_*} east
    {ring_*} south
    {clk rst_n test_mode scan_en scan_in* scan_out* mbist_*} north
  }
} else {
  set sides {{*} north}
}

set wrong {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted {}
  foreach {patterns side} $sides {
    foreach pattern $patterns {
      if {$wanted eq {} && [string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  incr checked
  set edge [pin_edge $bterm]
  if {$wanted eq {} || $edge ne $wanted} {
    lappend wrong "$name $edge ([expr {$wanted eq {} ? {no rule} : $wanted}])"
  }
}
puts "pins: $checked signal pins checked"
if {[llength $wrong] > 0} {
  puts "pins: on the wrong edge: [lrange $wrong 0 9]"
}
target "$::env(CHECK_LEVEL) pins off their edge" [llength $wrong] 0 [expr {[llength $wrong] == 0 && $checked > 0}]
finish
