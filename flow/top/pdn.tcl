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

# TopMetal2 straps of a net that run north-south within x1..x2
proc upright_straps {net_name x1 x2} {
  set found {}
  foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2" && [$box getDY] > [$box getDX]
          && [$box xMin] < $x2 && [$box xMax] > $x1} {
        lappend found $box
      }
    }
  }
  return $found
}

# Via arrays up to TopMetal2 of a net that overlap a box
proc pin_vias {net_name x1 x2 y1 y2} {
  set found {}
  foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getTopLayer] getName] eq "TopMetal2"
          && [$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
        lappend found $box
      }
    }
  }
  return $found
}

# Replace a via array by one with the rows that lie between y1 and y2.
proc trim_via {box y1 y2} {
  set block [ord::get_db_block]
  set wire [$box getSWire]
  set via [$box getBlockVia]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx1 by1 bx2 by2
  odb::dbSBox_destroy $box
  if {$via eq "NULL" || ![$via hasParams]} {
    return
  }
  set params [$via getViaParams]
  set enclosure [expr {max([$params getYTopEnclosure], [$params getYBottomEnclosure])}]
  set pitch [expr {[$params getYCutSize] + [$params getYCutSpacing]}]
  set low [expr {max($by1, $y1)}]
  set high [expr {min($by2, $y2)}]
  set rows [expr {($high - $low - 2 * $enclosure + [$params getYCutSpacing]) / $pitch}]
  if {$rows < 1} {
    return
  }
  $params setNumCutRows $rows
  set name "[$via getName]_$rows"
  set shorter [$block findVia $name]
  if {$shorter eq "NULL"} {
    set shorter [odb::dbVia_create $block $name]
    $shorter setViaParams $params
  }
  set height [expr {$rows * $pitch - [$params getYCutSpacing] + 2 * $enclosure}]
  set centre_y [expr {$low + $height / 2}]
  if {$high == $by2 && $low != $by1} {
    set centre_y [expr {$high - $height / 2}]
  }
  odb::dbSBox_create $wire $shorter [expr {($bx1 + $bx2) / 2}] $centre_y STRIPE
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
        lappend pin_straps [list $inst [$net getName] [microns [$rect xMin]] [microns [$rect dx]] [$rect yMin] [$rect yMax]]
      }
    }
  }
}

# CORE GRID
# Rails on Metal1, TopMetal1 pairs up the middle of each channel and at a pitch over the
# column, and TopMetal2 straps running north-south over every TopMetal1 strap of the top,
# from the south edge to the north edge and across the keep-out. A strap's offset is that
# of its centre line.
#
# The top's drop analysis draws each cluster's 58.13 mW (48.4 mA) at the middle of its pin
# straps, 953 um above the south edge and 1,289 um below the north edge, so the straps over
# a cluster must carry it that far. A TopMetal2 strap of 18 um (0.0145 ohm/sq) over each
# 4 um pin strap (TopMetal1, 0.021 ohm/sq) conducts 18 / 0.0145 + 4 / 0.021 = 1,431 um/ohm,
# and the 11 VDD straps of a cluster 15,700 um/ohm. Fed from the north only, the drop is
# 1,289 / 15,700 x 48.4 mA = 4.0 mV, and from the south 953 um give 2.9 mV. The edge header
# that gathers the straps to the tap adds about 2 mV, which leaves 3.6 mV of the 9.6 mV
# (0.8% of 1.2 V) for the strip and the cluster's neighbours.
# Straps of 18 um at the 30 um pitch of the pin straps cover 60% of the row with TopMetal2,
# below the kit's global density limit of 70%, and keep 12 um apart, over the 5 um asked
# of wide TopMetal2 lines.
set channel_gap [expr {$cluster_halo + 0.12}]      ;# rows and straps keep this far from a cluster
set channel_pair [expr {2 * $channel_strap_width + $topmetal1_spacing}]
set channel_offset [expr {$channel_left + ($cluster_pitch - [microns [$first dx]] - $channel_pair + $channel_strap_width) / 2.0}]
if {$channel_pair > $cluster_pitch - [microns [$first dx]] - 2 * $channel_gap} {
  error "channel pair of $channel_pair um does not fit between the clusters' halos"
}
# The grid generator lays a layer's straps along its preferred direction, so TopMetal2 is
# taken as vertical while the grid is made and set back to horizontal after it.
set topmetal2 [$tech findLayer TopMetal2]
$topmetal2 setDirection VERTICAL

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $channel_strap_width -spacing $topmetal1_spacing \
  -pitch $cluster_pitch -offset $channel_offset -number_of_straps 3
set column_width [expr {$die_width - $row_right}]
set column_pairs [expr {int(floor($column_width / $column_pitch))}]
set column_offset [expr {$row_right + ($column_width - ($column_pairs - 1) * $column_pitch - 2 * $topmetal1_width - $topmetal1_spacing + $topmetal1_width) / 2.0}]
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -spacing $topmetal1_spacing \
  -pitch $column_pitch -offset $column_offset -number_of_straps $column_pairs
set column_topmetal2_spacing [expr {$topmetal1_width + $topmetal1_spacing - $column_topmetal2_width}]
# Without -extend_to_boundary the grid generator drops these straps, which cross the keep-out.
add_pdn_stripe -grid core -layer TopMetal2 -width $column_topmetal2_width -spacing $column_topmetal2_spacing \
  -pitch $column_pitch -offset $column_offset -number_of_straps $column_pairs -extend_to_boundary
foreach strap $pin_straps {
  lassign $strap inst net x width
  set centre [expr {$x + $width / 2}]
  add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch [expr {4 * $width}] -spacing $width \
    -offset $centre -number_of_straps 1 -nets [list $net]
  add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_width -pitch [expr {4 * $topmetal2_width}] \
    -spacing $topmetal2_width -offset $centre -number_of_straps 1 -nets [list $net]
}

# Vias from the rails up to TopMetal1 are kept four cuts wide. Filling the strap's width,
# their stacks took two fifths of the Metal2 and Metal4 tracks in the column and overflowed
# the store's vertical wiring.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# CLUSTER GRIDS
# Over each cluster the pin straps are joined to the TopMetal2 straps above them by vias
# alone. The grid generator places those vias on straps laid over the pins, which are taken
# away once it is done.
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

# EDGE HEADERS
# At each end of a cluster one rail gathers its straps in a TopMetal2 header along the edge,
# and its tap stands in the middle of that header. VDD has the north end of clusters 0 and 2
# and the south end of clusters 1 and 3, VSS the others, and the column's north edge is
# shared, VDD on the west half and VSS on the east half. Every cluster then has one tap of
# each rail, and each rail three taps on the north edge and two on the south edge.
# The other rail's straps are cut short of the header with their via arrays, so the rails
# never meet in TopMetal2.
set headers {}
foreach inst $clusters {
  regexp $cluster_number_pattern [$inst getName] -> number
  set box [$inst getBBox]
  set span [list [microns [$box xMin]] [microns [$box xMax]]]
  set north [expr {$number % 2 == 0 ? "VDD" : "VSS"}]
  set south [expr {$north eq "VDD" ? "VSS" : "VDD"}]
  lappend headers [list north $north {*}$span] [list south $south {*}$span]
}
set column_middle [expr {($row_right + $die_width) / 2.0}]
lappend headers [list north VDD [expr {$row_right + $header_gap}] [expr {$column_middle - $header_gap / 2}]] \
  [list north VSS [expr {$column_middle + $header_gap / 2}] $die_width]

pdngen -dont_add_pins
$topmetal2 setDirection HORIZONTAL

# Supply wires end at the die's edge. Over a cluster the TopMetal1 straps go and the vias
# land on the pins themselves, ending with them, because the router counts any supply metal
# on the cluster's obstruction beyond its pins as a short.
set die [$block getDieArea]
set outside {}
set past {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box yMax] <= [$die yMax] && [$box yMin] >= [$die yMin]} {
        continue
      }
      if {[$box isVia]} {
        if {[$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getTopLayer] getName] eq "TopMetal2"} {
          lappend past $box
        }
      } elseif {[[$box getTechLayer] getName] in {TopMetal1 TopMetal2}} {
        lappend outside $box
      }
    }
  }
}
foreach box $outside {
  set wire [$box getSWire]
  set layer [$box getTechLayer]
  lassign [list [$box xMin] [expr {max([$box yMin], [$die yMin])}] [$box xMax] [expr {min([$box yMax], [$die yMax])}]] x1 y1 x2 y2
  odb::dbSBox_destroy $box
  odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 STRIPE
}
foreach box $past {
  trim_via $box [$die yMin] [$die yMax]
}
set inside {}
foreach inst $clusters {
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach shape [$wire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal1"
            && [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax]
            && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
          lappend inside $shape
        }
      }
    }
  }
}
foreach shape $inside {
  odb::dbSBox_destroy $shape
}
foreach strap $pin_straps {
  lassign $strap inst net x width pin1 pin2
  set box [$inst getBBox]
  set x1 [dbu $x]
  set x2 [dbu [expr {$x + $width}]]
  foreach via [pin_vias $net $x1 $x2 [$box yMin] [$box yMax]] {
    if {[$via yMin] < $pin1 || [$via yMax] > $pin2} {
      trim_via $via $pin1 $pin2
    }
  }
}

# HEADERS AND SUPPLY TAPS
set sources [dict create VDD {} VSS {}]
foreach header $headers {
  lassign $header edge rail from to
  set other [expr {$rail eq "VDD" ? "VSS" : "VDD"}]
  set x1 [dbu $from]
  set x2 [dbu $to]
  if {$edge eq "north"} {
    set y1 [expr {[$die yMax] - [dbu $header_depth]}]
    set y2 [$die yMax]
  } else {
    set y1 [$die yMin]
    set y2 [expr {[$die yMin] + [dbu $header_depth]}]
  }

  # The other rail's straps and their vias stop short of the header's gap.
  if {$edge eq "north"} {
    set keep1 [$die yMin]
    set keep2 [expr {$y1 - [dbu $header_gap]}]
  } else {
    set keep1 [expr {$y2 + [dbu $header_gap]}]
    set keep2 [$die yMax]
  }
  foreach strap [upright_straps $other $x1 $x2] {
    if {[$strap yMax] > $keep2 || [$strap yMin] < $keep1} {
      set wire [$strap getSWire]
      lassign [list [$strap xMin] [expr {max([$strap yMin], $keep1)}] [$strap xMax] [expr {min([$strap yMax], $keep2)}]] sx1 sy1 sx2 sy2
      foreach box [pin_vias $other $sx1 $sx2 [$die yMin] [$die yMax]] {
        if {[$box yMax] > $keep2 || [$box yMin] < $keep1} {
          trim_via $box $keep1 $keep2
        }
      }
      odb::dbSBox_destroy $strap
      odb::dbSBox_create $wire $topmetal2 $sx1 $sy1 $sx2 $sy2 STRIPE
    }
  }
  set wire [lindex [[$block findNet $rail] getSWires] 0]
  odb::dbSBox_create $wire $topmetal2 $x1 $y1 $x2 $y2 STRIPE

  # The rail's own straps run on to the die's edge through the header.
  set joined [llength [upright_straps $rail $x1 $x2]]

  # The tap stands in the middle of the header, as deep as the header.
  set centre [expr {($x1 + $x2) / 2}]
  set tap1 [expr {$centre - [dbu [expr {$tap_width / 2}]]}]
  set tap2 [expr {$centre + [dbu [expr {$tap_width / 2}]]}]
  tap_pin $rail $tap1 $y1 $tap2 $y2
  dict lappend sources $rail [list [microns $centre] [microns [expr {($y1 + $y2) / 2}]]]
  puts [format "pdn: %s header on the %s edge from %.2f to %.2f um joins %d straps" $rail $edge $from $to $joined]
}
dict for {rail points} $sources {
  puts "pdn: $rail taps at [join [lmap point $points {format "(%.1f, %.1f)" {*}$point}] {, }]"
}

# CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 3_pdn
