source $::env(FLOW_DIR)/common/libraries.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/top/config.tcl

read_libraries slow
read_lef $::env(CLUSTER_LEF)
read_liberty $::env(CLUSTER_LIB)
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set row_height [expr {[$found getHeight] / double($dbu)}]
    set site_width [expr {[$found getWidth] / double($dbu)}]
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc box_dbu {box} {
  return [lmap value $box { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }]
}

# CLUSTERS BY NUMBER
set clusters {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp $cluster_number_pattern [$inst getName] -> number]} {
    error "no cluster number in [$inst getName]"
  }
  dict set clusters $number $inst
}
if {[dict size $clusters] != 4} {
  error "expected four cluster instances, found [dict size $clusters]"
}
set clusters [lsort -stride 2 -integer -index 0 $clusters]
set cluster_master [[dict get $clusters 0] getMaster]
set cluster_width [microns [$cluster_master getWidth]]
set cluster_height [microns [$cluster_master getHeight]]

# OUTLINE
# A row of four clusters with channels between them, the strip above the row and the
# column east of it, as wide as the aspect ratio leaves. Cluster origins sit on the site
# grid and the row grid.
set cluster_pitch [expr {floor(($cluster_width + $channel_width) / $site_width) * $site_width}]
set cluster_y [snap_up $edge_margin $row_height]
set row_right [expr {3 * $cluster_pitch + $cluster_width}]
set strip_bottom [expr {$cluster_y + $cluster_height}]
set die_height [snap_up [expr {$strip_bottom + $strip_height + $edge_margin}] $row_height]
set die_width [snap_up [expr {$aspect * $die_height}] $site_width]
set column_width [expr {$die_width - $row_right}]
puts [format "floorplan: die %.2f x %.2f um (%.2f:1), clusters %.2f x %.2f um at a pitch of %.2f um, column %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $cluster_width $cluster_height $cluster_pitch $column_width]

# Rows start at the clusters' south edge, so that no row or strap lies under the clusters.
# They end one row below the north edge: the rail of a row on the edge, and its vias, would
# stand half a rail past the outline.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $cluster_y $die_width [expr {$die_height - $row_height}]] -site $site
source $::env(FLOW_DIR)/common/tracks.tcl

# CLUSTER PLACEMENT
# Pins face north, toward the strip, in every copy.
dict for {number inst} $clusters {
  set x [expr {$number * $cluster_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $cluster_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $cluster_halo -halo_width_y $cluster_halo

# KEEP-OUT
# The process monitor's area fills the column's width from the south edge, so it stays in
# the south half and off the die's centre. It takes no cells and no wires below TopMetal2.
set keepout_height [snap_up [expr {$keepout_share * $die_width * $die_height / $column_width}] $row_height]
set keepout [list $row_right 0.0 $die_width $keepout_height]
if {$keepout_height > $die_height / 2} {
  error "keep-out of $keepout_height um reaches past the south half"
}
create_blockage -region $keepout
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}[box_dbu $keepout]
}

# Rows inside the keep-out would still carry supply rails, so they go, and so does the row
# on its north edge, whose lower rail would lie in the keep-out's Metal1 blockage and get no
# vias.
lassign [box_dbu $keepout] keep_x1 keep_y1 keep_x2 keep_y2
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $keep_x1 && [$box yMin] <= $keep_y2} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts [format "floorplan: keep-out %.2f x %.2f um (%.1f%% of the die), %d rows removed" \
  $column_width $keepout_height [expr {100.0 * $column_width * $keepout_height / ($die_width * $die_height)}] $removed]

# CHANNELS
# Only repeaters, the ring's upright run and supply straps belong between the clusters.
# A soft blockage keeps the global placer's logic out and still lets repair put buffers in.
for {set number 0} {$number < 3} {incr number} {
  set left [expr {$number * $cluster_pitch + $cluster_width}]
  create_blockage -soft -region [list $left $cluster_y [expr {$left + $cluster_pitch - $cluster_width}] $strip_bottom]
}

# REGIONS
# Boundary registers sit above their cluster's pins, and the verdict store with egress in
# the column above the keep-out, near the m_axis pins. Ingress and dispatch are left to the
# placer: as a region at the west end they crowded every wire that leaves it eastward.
proc make_region {name box members} {
  set block [ord::get_db_block]
  if {[llength $members] == 0} {
    puts "floorplan: no cells for region $name"
    return
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[box_dbu $box]
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst $members {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  lassign $box x1 y1 x2 y2
  puts [format "floorplan: region %s holds %d cells, %.0f um2 in %.0f um2 (%.0f%%)" $name \
    [llength $members] $area [expr {($x2 - $x1) * ($y2 - $y1)}] [expr {100.0 * $area / (($x2 - $x1) * ($y2 - $y1))}]]
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential]}]
}

proc signal_terms {inst} {
  return [lsearch -all -inline -not -exact [lmap term [$inst getITerms] {
    expr {[$term getNet] eq "NULL" || [lsearch {POWER GROUND} [[$term getMTerm] getSigType]] >= 0 ? "" : $term}
  }] {}]
}

# Registers matched by name, grown by the logic cells whose inputs all come from members
# (read muxes) or whose outputs all go to members and that read one at least (write
# muxes). Tie cells count as members on the input side.
proc register_cone {block patterns} {
  set member [dict create]
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[regexp $pattern [$inst getName]]} {
        dict set member $inst 1
      }
    }
  }
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[dict exists $member $inst] || ![is_logic $inst]} {
        continue
      }
      set inputs 0
      set inputs_inside 0
      set loads 0
      set loads_inside 0
      foreach term [signal_terms $inst] {
        set net [$term getNet]
        if {[$term isInputSignal]} {
          incr inputs
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              set driver [$other getInst]
              if {[dict exists $member $driver] || [string match sg13g2_tie* [[$driver getMaster] getName]]} {
                incr inputs_inside
              }
            }
          }
        } elseif {[$term isOutputSignal]} {
          incr loads [llength [$net getBTerms]]
          foreach other [$net getITerms] {
            if {$other ne $term} {
              incr loads
              if {[dict exists $member [$other getInst]]} {
                incr loads_inside
              }
            }
          }
        }
      }
      if {($inputs > 0 && $inputs_inside == $inputs) || ($loads > 0 && $loads_inside == $loads && $inputs_inside > 0)} {
        dict set member $inst 1
        set changed 1
      }
    }
  }
  return [dict keys $member]
}

set members {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $boundary_pattern $name -> number]} {
    dict lappend members boundary_$number $inst
  }
}
# The global placer keeps every other cell out of a region, so each region is only as
# large as its members need.
set band_top [expr {$strip_bottom + $boundary_band}]
dict for {number inst} $clusters {
  set x [expr {$number * $cluster_pitch}]
  set box [list $x $strip_bottom [expr {$x + $cluster_width}] $band_top]
  make_region boundary_$number $box [expr {[dict exists $members boundary_$number] ? [dict get $members boundary_$number] : {}}]
}

# A channel's width is left along cluster 3, where wires from the strip turn down into the
# store.
set store_box [list [expr {$row_right + $channel_width}] [expr {$keepout_height + $store_gap}] \
  [expr {$die_width - $store_gap}] [expr {$die_height - $edge_margin}]]
make_region store $store_box [register_cone $block $store_patterns]

# CLOCK GATES
# Each cluster's gate stands in the strip right above the cluster's clk pin, so that the
# gated branch is short and alike for all four.
dict for {number inst} $clusters {
  set net [[$inst findITerm clk] getNet]
  set gate {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set gate [$term getInst]
    }
  }
  if {$gate eq {} || ![string match sg13g2_*gcp* [[$gate getMaster] getName]]} {
    error "no clock gate drives the clk pin of [$inst getName]"
  }
  set pin_x [microns [[[$inst findITerm clk] getBBox] xCenter]]
  set gate_width [microns [[$gate getMaster] getWidth]]
  set x [snap [expr {$pin_x - $gate_width / 2}] $site_width]
  set y [expr {[snap_up [expr {$strip_bottom + $cluster_halo}] $row_height] + $row_height}]
  set orient R0
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == round($y * $dbu)} {
      set orient [$row getOrient]
    }
  }
  $gate setOrient $orient
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $gate setPlacementStatus FIRM
  puts [format "floorplan: clock gate %s at %.2f %.2f above the clk pin of %s" [$gate getName] $x $y [$inst getName]]
}

# PINS
# Ingress on the west edge of the strip, verdicts on the east edge beside the store, the
# ring at the south mouth of one channel, and clock, reset and test pins on the north edge.
set strip_span [format "%.1f-%.1f" $strip_bottom [expr {$die_height - $edge_margin}]]
set_io_pin_constraint -region left:$strip_span -pin_names [get_ports {s0_axis_* s1_axis_*}]
set store_middle [expr {([lindex $store_box 1] + [lindex $store_box 3]) / 2}]
set_io_pin_constraint -region [format "right:%.1f-%.1f" [expr {$store_middle - $verdict_pin_span / 2}] \
  [expr {$store_middle + $verdict_pin_span / 2}]] -pin_names [get_ports m_axis_*]
set mouth [expr {$ring_channel * $cluster_pitch + $cluster_width}]
set_io_pin_constraint -region [format "bottom:%.1f-%.1f" [expr {$mouth + 1.0}] [expr {$mouth + $cluster_pitch - $cluster_width - 1.0}]] \
  -pin_names [get_ports {ring_clk ring_rst_n ring_in_* ring_out_*}]
set north_middle [expr {$die_width / 2}]
set_io_pin_constraint -region [format "top:%.1f-%.1f" [expr {$north_middle - $north_pin_width / 2}] [expr {$north_middle + $north_pin_width / 2}]] \
  -pin_names [get_ports {clk rst_n test_mode scan_en scan_in* scan_out* mbist_*}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers [list Metal2 $pin_layer_vertical] -min_distance_in_tracks -min_distance 1
if {[info exists pin_positions]} {
  source $::env(FLOW_DIR)/common/pins.tcl
  place_pins_from $block $::env(FLOW_DIR)/$pin_positions
}
if {[info exists pin_order]} {
  source $::env(FLOW_DIR)/common/pins.tcl
  order_pins_as $block $::env(FLOW_DIR)/$pin_order
}

# SCAN FLOPS
# The swap comes before the power grid: the scan replacement crashes on IHP once the grid exists.
scan_swap_flops $block [get_ports scan_en]

# RESET SYNCHRONIZER
# At the 140 MHz grade the core reset's synchronizer stands under the rst_n pin in the
# middle of the strip, so that its tree reaches the four clusters' rst_n pins and the store
# alike. Left to the placer it went beside the store, 2.5 mm from cluster 0's pin, and that
# tree missed setup there by 0.3 ns.
if {[info exists reset_sync_pattern]} {
  set x [snap [expr {$die_width / 2}] $site_width]
  set y [snap [expr {$die_height - $edge_margin - $reset_sync_depth}] $row_height]
  foreach inst [$block getInsts] {
    if {![string match $reset_sync_pattern [$inst getName]]} {
      continue
    }
    set orient R0
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] == round($y * $dbu)} {
        set orient [$row getOrient]
      }
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: reset synchronizer %s at %.2f %.2f" [$inst getName] $x $y]
    set y [expr {$y - $row_height}]
  }
}

save_stage 2_floorplan
