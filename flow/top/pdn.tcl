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

# CORE GRID
# Rails on Metal1, TopMetal1 pairs up the middle of each channel and over the column, and
# TopMetal2 straps across the whole die, the keep-out included. The grid generator cuts the
# TopMetal1 straps at the clusters and at the keep-out, so over the row they stand only in
# the channels, and over the strip they carry the north taps down to the channels.
set pair_width [expr {2 * $topmetal1_width + $topmetal1_spacing}]
set channel_offset [expr {$channel_left + ($cluster_pitch - [microns [$first dx]] - $pair_width) / 2.0}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -spacing $topmetal1_spacing \
  -pitch $cluster_pitch -offset $channel_offset -extend_to_boundary
set column_pitch [expr {($die_width - $row_right) / $column_straps}]
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -spacing $topmetal1_spacing \
  -pitch $column_pitch -offset [expr {$row_right + ($column_pitch - $pair_width) / 2.0}] \
  -number_of_straps $column_straps -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_width -pitch $topmetal2_pitch \
  -offset [expr {$topmetal2_pitch / 4.0}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# CLUSTER GRIDS
# Each supply pin strap of a cluster gets a TopMetal1 strap of the top laid exactly over it,
# so that the top's own metal carries current along the row, and the TopMetal2 straps above
# join every pin strap.
foreach inst $clusters {
  set name [$inst getName]
  set grid "cluster_[regsub -all {[^A-Za-z0-9_]} $name _]"
  define_pdn_grid -name $grid -macro -instances [list "^[regsub -all {[^A-Za-z0-9_]} $name {\\&}]\$"] \
    -grid_over_boundary -halo 0
  set left [[$inst getBBox] xMin]
  set transform [$inst getTransform]
  set straps 0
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
        set width [microns [$rect dx]]
        add_pdn_stripe -grid $grid -layer TopMetal1 -width $width -pitch [expr {4 * $width}] -spacing $width \
          -offset [microns [expr {[$rect xMin] - $left}]] -number_of_straps 1 -nets [list [$net getName]]
        incr straps
      }
    }
  }
  add_pdn_connect -grid $grid -layers {TopMetal1 TopMetal2}
  puts "pdn: $straps TopMetal1 straps over the supply pins of $name"
}

pdngen

save_stage 3_pdn
