# SPARE CELLS
# Islands of spare gates and flops for later metal-only changes, each at a spot that the
# level's floorplan gives, with every input tied low. Gates are kept from repair. Flops stay
# free, since the tree builder stops on a flop that cannot be touched.
proc place_spare_islands {block spots mix fanout} {
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set island 0
  foreach spot $spots {
    lassign $spot x y
    set inputs {}
    set cells {}
    foreach {name count} $mix {
      set master [$db findMaster $name]
      for {set k 0} {$k < $count} {incr k} {
        lappend cells [list $master "spare_${island}_[string map {sg13g2_ {}} $name]_$k"]
      }
    }
    set ties 0
    foreach cell $cells {
      lassign $cell master name
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
        [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
      $inst setPlacementStatus PLACED
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          lappend inputs $term
        }
      }
    }
    set tie_master [$db findMaster sg13g2_tielo]
    for {set first 0} {$first < [llength $inputs]} {incr first $fanout} {
      set tie [odb::dbInst_create $block $tie_master "spare_${island}_tielo_$ties"]
      $tie setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $tie setPlacementStatus PLACED
      set net [odb::dbNet_create $block "spare_${island}_tie_$ties"]
      [$tie findITerm L_LO] connect $net
      foreach term [lrange $inputs $first [expr {$first + $fanout - 1}]] {
        $term connect $net
      }
      $tie setDoNotTouch 1
      incr ties
    }
    foreach term $inputs {
      set inst [$term getInst]
      if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
    }
    incr island
  }
  global_connect
  puts "spares: [llength $spots] islands of [llength $cells] cells and $ties ties"
}

# Each island's box after legalization, and an error if two share a place.
proc report_spare_islands {block} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_} [$inst getName] -> island]} {
      continue
    }
    set box [$inst getBBox]
    if {[dict exists $boxes $island]} {
      lassign [dict get $boxes $island] x1 y1 x2 y2 count area
      dict set boxes $island [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}] [incr count] \
        [expr {$area + double([$box dx]) * [$box dy] / $dbu / $dbu}]]
    } else {
      dict set boxes $island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1 \
        [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]]
    }
  }
  set overlaps 0
  dict for {island box} $boxes {
    lassign $box x1 y1 x2 y2 count area
    puts [format "spares: island %d, %d cells, %.0f um2, box %.1f %.1f %.1f %.1f" $island $count $area \
      [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
    dict for {other other_box} $boxes {
      lassign $other_box u1 v1 u2 v2
      if {$other > $island && $x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
        puts "spares: islands $island and $other overlap"
        incr overlaps
      }
    }
  }
  if {$overlaps > 0} {
    error "spares: $overlaps pairs of islands overlap"
  }
}
