source $::env(FLOW_DIR)/common/libraries.tcl
source $::env(FLOW_DIR)/cluster/config.tcl

load_stage slow $::env(INPUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on Metal1 and vertical TopMetal1 straps, which are the cluster's supply pins where
# the top's TopMetal2 grid lands. Metal5 straps run only over the macros: beside them in
# the core they would lie parallel to the rails and left the grid generator with channels
# between the macros that it could not repair.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
  -offset [expr {$topmetal1_pitch / 4.0}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACRO GRIDS
# Turned by 90 degrees, the macros' Metal4 supply pins run east to west. Each pin shape
# gets a Metal5 strap laid exactly over it, so every pin is joined along its length and
# the TopMetal1 straps of the core grid cross them all.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set grid "macro_[regsub -all {[^A-Za-z0-9_]} $name _]"
  define_pdn_grid -name $grid -macro -instances [list "^[regsub -all {[^A-Za-z0-9_]} $name {\\&}]\$"] \
    -grid_over_boundary -halo 0
  set bottom [[$inst getBBox] yMin]
  set straps 0
  set transform [$inst getTransform]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [lsearch {POWER GROUND} [$net getSigType]] < 0} {
      continue
    }
    foreach pin [[$term getMTerm] getMPins] {
      foreach shape [$pin getGeometry] {
        if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "Metal4"} {
          continue
        }
        set rect [$shape getBox]
        $transform apply $rect
        if {[$rect dx] < [$rect dy]} {
          continue
        }
        set width [expr {[$rect dy] / double($dbu)}]
        set offset [expr {([$rect yMin] - $bottom) / double($dbu)}]
        add_pdn_stripe -grid $grid -layer Metal5 -width $width -pitch [expr {4 * $width}] -spacing $width \
          -offset $offset -number_of_straps 1 -nets [list [$net getName]]
        incr straps
      }
    }
  }
  # An unturned macro has upright Metal4 pins, which Metal5 straps at a pitch cross.
  if {$straps == 0} {
    add_pdn_stripe -grid $grid -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
      -offset [expr {$metal5_pitch / 4.0}]
  }
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
  puts "pdn: $straps Metal5 straps over the supply pins of $name"
}

pdngen

# The generator also makes pins of rails and macro straps that touch the die edge. The
# top lands only on TopMetal1, so every other supply pin is removed.
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          odb::dbBox_destroy $box
        }
      }
    }
  }
}

save_stage 3_pdn
