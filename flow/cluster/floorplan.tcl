source $::env(FLOW_DIR)/common/libraries.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/cluster/config.tcl

read_libraries slow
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

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_grid {value} {
  return [expr {round($value * 200.0) / 200.0}]
}

# MACROS BY LANE
set lanes {}
set class_macro {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $table_sram} {
    if {![regexp $lane_pattern [$inst getName] -> lane]} {
      error "no lane number in [$inst getName]"
    }
    dict set lanes $lane $inst
  } elseif {[$master getName] eq $class_sram} {
    set class_macro $inst
  }
}
if {[dict size $lanes] != 4 || $class_macro eq {}} {
  error "expected four table macros and one class macro, found [dict size $lanes] and [llength $class_macro]"
}
set table_master [[dict get $lanes 0] getMaster]
set class_master [$class_macro getMaster]

# Turned by 90 degrees, a table macro is as wide as its master is high.
set table_width [microns [$table_master getHeight]]
set table_height [microns [$table_master getWidth]]
set class_width [microns [$class_master getWidth]]
set class_height [microns [$class_master getHeight]]

# CORE SIZE
# Flops are counted at the area of their scan twin, which they take after this step.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne {}} {
    set master [[ord::get_db] findMaster $twin]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set core_margin [expr {$core_margin_rows * $row_height}]
set lower_y $core_margin
set upper_y [expr {$core_margin + [snap_up [expr {$table_height + 2 * $macro_halo}] $row_height]}]
set macros_top [expr {$upper_y + $table_height}]
set table_blocked [expr {2 * ($table_width + $macro_halo) * ($macros_top + $macro_halo)}]
set class_blocked [expr {($class_width + $macro_halo) * ($class_height + $macro_halo)}]
set needed_area [expr {$cell_area * (1.0 + $growth_allowance) / $target_utilization}]
if {[info exists derive_width]} {
  set die_width [snap_up [expr {($needed_area + $table_blocked + $class_blocked) / $outline_height}] $site_width]
  puts [format "floorplan: cell area %.0f um2 with scan flops needs a die %.2f um wide at %.2f um" \
    $cell_area $die_width $outline_height]
}
set die_height [expr {($needed_area + $table_blocked + $class_blocked) / $die_width}]
set least_height [expr {$macros_top + $macro_halo + $north_end_least}]
if {$die_height < $least_height} {
  puts "floorplan: cells need a die $die_height um high, the macros $least_height"
  set die_height $least_height
}
set die_height [expr {[snap_up [expr {$die_height - 2 * $core_margin}] $row_height] + 2 * $core_margin}]
puts [format "floorplan: cell area %.0f um2 with scan flops needs a die %.2f x %.2f um" \
  $cell_area $die_width $die_height]

# The outline stays the one of the RTL freeze, which the locked die area holds, and the
# utilization targets judge the routed database in it.
if {abs($die_height - $outline_height) > $row_height} {
  error [format "floorplan: cells need %.2f um of height, the outline has %.2f um" $die_height $outline_height]
}
set die_height $outline_height
puts [format "floorplan: die %.2f x %.2f um" $die_width $die_height]

set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_margin $die_width $core_top] -site $site
source $::env(FLOW_DIR)/common/tracks.tcl

# MACRO PLACEMENT
# Lanes 0 and 1 face each other across the spine in the upper half, lanes 2 and 3 in the
# lower half. R90 turns the pin edge east, R270 and MXR90 west.
set east_x [snap_grid [expr {floor(($die_width - $table_width) / $site_width) * $site_width}]]
set places [dict create \
  0 [list 0.0 $upper_y R90] \
  1 [list $east_x $upper_y $east_orientation] \
  2 [list 0.0 $lower_y R90] \
  3 [list $east_x $lower_y $east_orientation]]
dict for {lane inst} $lanes {
  lassign [dict get $places $lane] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# The class macro takes the north-west corner with its pins facing south, toward the
# classifier logic at the top of the spine.
set class_y [snap_grid [expr {$core_margin + floor(($core_top - $core_margin - $class_height) / $row_height) * $row_height}]]
place_macro -macro_name [$class_macro getName] -location [list 0.0 $class_y] -orientation R0 -exact
$class_macro setPlacementStatus FIRM

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
set spine_left [expr {$table_width + $macro_halo}]
set spine_right [expr {$east_x - $macro_halo}]
set pins_left [expr {$class_width + $macro_halo + 4.0}]
# West to east: ring input and test, dispatch beats over the flow buffers, the clock,
# verdicts and credits, then the ring output. The ring runs through the clusters in a row.
proc pin_region {from to} {
  return [format "top:%.1f-%.1f" $from $to]
}
set_io_pin_constraint -region [pin_region $pins_left [expr {$pins_left + 30.0}]] \
  -pin_names [get_ports {ring_in_* ring_clk ring_rst_n node_id* test_mode scan_en scan_in* mbist_en}]
set_io_pin_constraint -region [pin_region [expr {$pins_left + 30.0}] [expr {$pins_left + 130.0}]] \
  -pin_names [get_ports {disp_*}]
set_io_pin_constraint -region [pin_region [expr {$pins_left + 130.0}] [expr {$pins_left + 136.0}]] \
  -pin_names {clk rst_n}
set_io_pin_constraint -region [pin_region [expr {$pins_left + 136.0}] [expr {$pins_left + 240.0}]] \
  -pin_names [get_ports {cred_* vrd_* busy wake}]
set_io_pin_constraint -region [pin_region [expr {$die_width - 40.0}] [expr {$die_width - 4.0}]] \
  -pin_names [get_ports {ring_out_* scan_out* mbist_done mbist_fail}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -exclude left:* -exclude right:* -exclude bottom:* -exclude [format "top:0-%.1f" $pins_left]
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

save_stage 2_floorplan
