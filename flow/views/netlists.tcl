source $::env(FLOW_DIR)/common/libraries.tcl

read_corner_liberty typ
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

# NETLISTS
# The physical netlist keeps every instance of the routed database. The logical one leaves
# out the cells that have no function: fill and decap (spacers), antenna diodes, taps and
# end caps, found by their LEF class.
write_verilog $::env(VIEW_PHYSICAL_NETLIST)

set physical_classes {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
set physical_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in $physical_classes} {
    dict incr physical_masters [$master getName]
  }
}
dict for {name count} $physical_masters {
  puts "views: $count instances of $name left out of the logical netlist"
}
write_verilog -remove_cells [dict keys $physical_masters] $::env(VIEW_NETLIST)

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# The abstract blocks every layer over the whole outline, keep-out included, but the chip
# places its process monitor there. Over each hard placement blockage the abstract is
# opened on the layers that the layout blocks for routing there, and the outline on the
# OVERLAP layer leaves it out, so that the chip sees where the monitor may go.
set dbu [$block getDbUnitsPerMicron]
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  }
}
set open_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  foreach keepout $keepouts {
    lassign [lmap value $keepout {expr {round($value * $dbu)}}] x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      lappend open_layers [[$box getTechLayer] getName]
    }
  }
}

# A rectangle less the keep-outs, as the rectangles that remain
proc cut_rectangle {rectangle holes} {
  set pieces [list $rectangle]
  foreach hole $holes {
    lassign $hole hx1 hy1 hx2 hy2
    set remaining {}
    foreach piece $pieces {
      lassign $piece x1 y1 x2 y2
      if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} {
        lappend remaining $piece
        continue
      }
      if {$hx1 > $x1} { lappend remaining [list $x1 $y1 $hx1 $y2] }
      if {$hx2 < $x2} { lappend remaining [list $hx2 $y1 $x2 $y2] }
      set left [expr {max($x1, $hx1)}]
      set right [expr {min($x2, $hx2)}]
      if {$hy1 > $y1} { lappend remaining [list $left $y1 $right $hy1] }
      if {$hy2 < $y2} { lappend remaining [list $left $hy2 $right $y2] }
    }
    set pieces $remaining
  }
  return $pieces
}

if {[llength $keepouts] > 0} {
  set channel [open $::env(VIEW_LEF)]
  set lines [split [read $channel] "\n"]
  close $channel
  set rewritten {}
  set layer ""
  set in_obstructions 0
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set in_obstructions 1
    } elseif {$in_obstructions && [string trim $line] eq "END"} {
      set die [$block getDieArea]
      lappend rewritten "    LAYER OVERLAP ;"
      foreach piece [cut_rectangle [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] $keepouts] {
        lappend rewritten "     RECT  [join $piece { }] ;"
      }
      set in_obstructions 0
    } elseif {$in_obstructions && [regexp {^\s*LAYER (\S+) ;} $line whole name]} {
      set layer $name
    } elseif {$in_obstructions && $layer in $open_layers && [regexp {^\s*RECT\s+(.+) ;} $line whole corners]} {
      foreach piece [cut_rectangle $corners $keepouts] {
        lappend rewritten "     RECT  [join $piece { }] ;"
      }
      continue
    }
    lappend rewritten $line
  }
  set channel [open $::env(VIEW_LEF) w]
  puts -nonewline $channel [join $rewritten "\n"]
  close $channel
  puts "views: abstract opened over [llength $keepouts] keep-out on [join $open_layers {, }]"
}
