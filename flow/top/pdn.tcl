source $::env(FLOW_DIR)/common/libraries.tcl
source $::env(FLOW_DIR)/top/config.tcl

read_corner_liberty slow
read_liberty $::env(CLUSTER_LIB)
read_db $::env(INPUT_ODB)
read_sdc $::env(SDC)
source $::env(LAYER_RC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# CLUSTER ROW
set clusters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend clusters $inst
  }
}
set clusters [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $clusters]
set first [[lindex $clusters 0] getBBox]
set second [[lindex $clusters 1] getBBox]
set last [[lindex $clusters end] getBBox]
set cluster_pitch [microns [expr {[$second xMin] - [$first xMin]}]]
set channel_left [microns [$first xMax]]
set row_right [microns [$last xMax]]
set die_width [microns [[$block getDieArea] xMax]]
set die_height [microns [[$block getDieArea] yMax]]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOPMETAL1 OVER THE CLUSTER PINS
# Every supply pin strap of a cluster gets a top strap of the same width laid over it,
# which the core grid carries on up through the strip to the north edge. The top's own
# metal then conducts along the whole height of the row, as the top's drop analysis,
# which sees a cluster only as current at its pins, needs.
set pin_straps {}
foreach inst $clusters {
  set transform [$inst getTransform]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [lsearch {POWER GROUND} [$net getSigType]] < 0} {
      continue
    }
    foreach pin [[$term getMTerm] getMPins] {
      foreach shape [$pin getGeometry] {
        if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        set rect [$shape getBox]
        $transform apply $rect
        lappend pin_straps [list $inst [$net getName] [microns [$rect xMin]] [microns [$rect dx]]]
      }
    }
  }
}

# CORE GRID
# Rails on Metal1, TopMetal1 pairs up the middle of each channel and at a pitch over the
# column, and TopMetal2 straps across the whole die, the keep-out included. The grid
# generator cuts the TopMetal1 straps at the clusters and at the keep-out. A strap's offset
# is that of its centre line.
set pair_width [expr {2 * $topmetal1_width + $topmetal1_spacing}]
set channel_offset [expr {$channel_left + ($cluster_pitch - [microns [$first dx]] - $pair_width + $topmetal1_width) / 2.0}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -spacing $topmetal1_spacing \
  -pitch $cluster_pitch -offset $channel_offset -number_of_straps 3
set column_width [expr {$die_width - $row_right}]
set column_pairs [expr {int(floor($column_width / $column_pitch))}]
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -spacing $topmetal1_spacing \
  -pitch $column_pitch -offset [expr {$row_right + ($column_width - ($column_pairs - 1) * $column_pitch - $pair_width + $topmetal1_width) / 2.0}] \
  -number_of_straps $column_pairs
foreach strap $pin_straps {
  lassign $strap inst net x width
  add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch [expr {4 * $width}] -spacing $width \
    -offset [expr {$x + $width / 2}] -number_of_straps 1 -nets [list $net]
}

# The TopMetal2 pitch is fitted so that the first strap (VSS) lies just above the clusters'
# feet and the last (VDD) just inside the north edge of the die, where the taps are. The
# first strap must lie wholly over the clusters' pin straps, or it gets no vias to them, and
# the last one keeps clear of the edge, since the TopMetal1 ends under its vias reach out
# past it.
set core_bottom [microns [[$block getCoreArea] yMin]]
set span [expr {$die_height - $core_bottom - $topmetal2_foot - $topmetal2_edge}]
set pair_height [expr {2 * $topmetal2_width + $topmetal2_spacing}]
set topmetal2_pairs [expr {int(round(($span - $pair_height) / $topmetal2_pitch)) + 1}]
set topmetal2_step [expr {floor(($span - $pair_height) / ($topmetal2_pairs - 1) / 0.005) * 0.005}]
set topmetal2_offset [expr {$die_height - $topmetal2_edge - $core_bottom - $pair_height - ($topmetal2_pairs - 1) * $topmetal2_step}]
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_width -spacing $topmetal2_spacing \
  -pitch $topmetal2_step -offset [expr {$topmetal2_offset + $topmetal2_width / 2}] -starts_with GROUND
# Vias from the rails up to TopMetal1 are kept four cuts wide. Filling the strap's width,
# their stacks took two fifths of the Metal2 and Metal4 tracks in the column and overflowed
# the store's vertical wiring.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# CLUSTER GRIDS
# Over each cluster the straps above are joined to the TopMetal2 straps by vias alone.
foreach inst $clusters {
  set name [$inst getName]
  set grid "cluster_[regsub -all {[^A-Za-z0-9_]} $name _]"
  define_pdn_grid -name $grid -macro -instances [list "^[regsub -all {[^A-Za-z0-9_]} $name {\\&}]\$"] \
    -grid_over_boundary -halo 0
  set straps 0
  foreach strap $pin_straps {
    lassign $strap owner net x width
    if {$owner ne $inst} {
      continue
    }
    add_pdn_stripe -grid $grid -layer TopMetal1 -width $width -pitch [expr {4 * $width}] -spacing $width \
      -offset [expr {$x + $width / 2 - [microns [[$inst getBBox] xMin]]}] -number_of_straps 1 -nets [list $net]
    incr straps
  }
  add_pdn_connect -grid $grid -layers {TopMetal1 TopMetal2}
  puts "pdn: $straps TopMetal1 straps over the supply pins of $name"
}

pdngen -dont_add_pins

# SUPPLY TAPS
# Each rail has three TopMetal2 taps on the north edge and two on the south edge. A tap runs
# from its rail's strap nearest the edge out to the edge. Where the other rail's strap lies
# between (VDD north, VSS south), that strap and its vias are cut around the tap.
set topmetal2 [$tech findLayer TopMetal2]

# Boxes of a rail's TopMetal2 strap nearest an edge, and that strap's span in y
proc nearest_span {net_name edge} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set best {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      set distance [expr {$edge eq "north" ? [$die yMax] - [$box yMax] : [$box yMin] - [$die yMin]}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance [$box yMin] [$box yMax]]
      }
    }
  }
  return [lrange $best 1 2]
}

proc strap_boxes {net_name span} {
  set found {}
  foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2" && [list [$box yMin] [$box yMax]] eq $span} {
        lappend found $box
      }
    }
  }
  return $found
}

proc via_top {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [[$via getTopLayer] getName]
}

proc tap_pin {net_name x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer TopMetal2] $x1 $y1 $x2 $y2
  $pin setPlacementStatus FIRM
}

# Taps stand in the middle of equal shares of the edge, clear of the keep-out on the south.
# Each edge starts from the west with a tap of the rail whose strap lies on it, so that no
# cut leaves an end of that strap west of the first TopMetal1 strap that it meets.
set south_span [list 0.0 $row_right]
set north_span [list 0.0 $die_width]
set tap_places {}
foreach {edge count span rails} [list north $north_taps $north_span {VDD VSS} south $south_taps $south_span {VSS VDD}] {
  lassign $span from to
  set share [expr {($to - $from) / (2.0 * $count)}]
  for {set index 0} {$index < 2 * $count} {incr index} {
    lappend tap_places [list $edge [lindex $rails [expr {$index % 2}]] [expr {$from + ($index + 0.5) * $share}]]
  }
}

set die [$block getDieArea]
set spans [dict create]
foreach edge {north south} {
  foreach rail {VDD VSS} {
    dict set spans $edge,$rail [nearest_span $rail $edge]
  }
}
set sources [dict create VDD {} VSS {}]
foreach place $tap_places {
  lassign $place edge rail centre
  set x1 [dbu [expr {$centre - $tap_width / 2}]]
  set x2 [dbu [expr {$centre + $tap_width / 2}]]
  set owner [expr {$edge eq "north" ? "VDD" : "VSS"}]
  if {$rail ne $owner} {
    # Cut the edge strap and its vias around the tap.
    set cut1 [expr {$x1 - [dbu $tap_gap]}]
    set cut2 [expr {$x2 + [dbu $tap_gap]}]
    lassign [dict get $spans $edge,$owner] sy1 sy2
    foreach strap [strap_boxes $owner [list $sy1 $sy2]] {
      if {[$strap xMax] <= $cut1 || [$strap xMin] >= $cut2} {
        continue
      }
      set wire [$strap getSWire]
      set sx1 [$strap xMin]
      set sx2 [$strap xMax]
      odb::dbSBox_destroy $strap
      if {$sx1 < $cut1} {
        odb::dbSBox_create $wire $topmetal2 $sx1 $sy1 $cut1 $sy2 STRIPE
      }
      if {$sx2 > $cut2} {
        odb::dbSBox_create $wire $topmetal2 $cut2 $sy1 $sx2 $sy2 STRIPE
      }
      foreach box [$wire getWires] {
        if {[$box isVia] && [via_top $box] eq "TopMetal2"
            && [$box xMax] > $cut1 && [$box xMin] < $cut2 && [$box yMax] > $sy1 && [$box yMin] < $sy2} {
          odb::dbSBox_destroy $box
        }
      }
    }
  }
  # The tap runs from the rail's own strap out to the edge.
  lassign [dict get $spans $edge,$rail] ry1 ry2
  if {$edge eq "north"} {
    set y1 $ry1
    set y2 [$die yMax]
  } else {
    set y1 [$die yMin]
    set y2 $ry2
  }
  odb::dbSBox_create [lindex [[$block findNet $rail] getSWires] 0] $topmetal2 $x1 $y1 $x2 $y2 STRIPE
  tap_pin $rail $x1 $y1 $x2 $y2
  dict lappend sources $rail [list [microns [expr {($x1 + $x2) / 2}]] [microns [expr {($y1 + $y2) / 2}]]]
}
dict for {rail points} $sources {
  puts "pdn: $rail taps at [join [lmap point $points {format "(%.1f, %.1f)" {*}$point}] {, }]"
}

# CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 3_pdn
