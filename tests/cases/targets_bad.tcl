read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tech [ord::get_db_tech]

proc move_pin {block name edge} {
  set pin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [$box getDX]
  set height [$box getDY]
  set die [$block getDieArea]
  odb::dbBox_destroy $box
  set x [expr {([$die xMin] + [$die xMax]) / 2}]
  if {$edge eq "south"} {
    odb::dbBox_create $pin $layer $x [$die yMin] [expr {$x + $width}] [expr {[$die yMin] + $height}]
  } else {
    odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
  }
}

if {$::env(CASE_LEVEL) eq "rxe_cluster"} {
  # One standard cell in six removed, and the clock pin moved to the south edge. Port nets
  # and spare cells are dont_touch in the routed database, which would refuse the removal.
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller] && [incr count] % 6 == 0} {
      odb::dbInst_destroy $inst
    }
  }
  move_pin $block clk south
} else {
  # Cluster 3 moved 20 um east, past the channel's limit
  set cluster [$block findInst u_cluster3]
  $cluster setPlacementStatus PLACED
  $cluster setLocation [expr {[[$cluster getBBox] xMin] + 20 * $dbu}] [[$cluster getBBox] yMin]
  $cluster setPlacementStatus FIRM

  # A cell, a supply wire and a missing Metal3 blockage in the keep-out
  set keepout {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set keepout [$blockage getBBox]
    }
  }
  set x [expr {([$keepout xMin] + [$keepout xMax]) / 2}]
  set y [expr {([$keepout yMin] + [$keepout yMax]) / 2}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![[$inst getMaster] isFiller]} {
      $inst setLocation $x $y
      break
    }
  }
  set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
  odb::dbSBox_create $swire [$tech findLayer Metal2] $x $y [expr {$x + 10 * $dbu}] [expr {$y + 2 * $dbu}] STRIPE
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "Metal3" && [$box xMin] == [$keepout xMin] && [$box yMin] == [$keepout yMin]} {
      odb::dbObstruction_destroy $obstruction
    }
  }

  # The outline 300 um wider, and one verdict pin on the north edge
  $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 300 * $dbu}] [$die yMax]]
  move_pin $block m_axis_tvalid north
}

write_db $::env(BAD_ODB)
