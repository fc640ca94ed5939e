source $::env(FLOW_DIR)/common/libraries.tcl
source $::env(FLOW_DIR)/top/config.tcl
source $::env(FLOW_DIR)/top/regions.tcl
source $::env(FLOW_DIR)/top/scenes.tcl

set ::clock_tree_built 1
load_top_stage slow $::env(INPUT_ODB)
read_top_scenes $timing_modes $timing_corners
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(RESULTS)/reports
file mkdir $reports
lassign [split $signal_layers -] bottom_layer top_layer
report_top_scenes eco_start $timing_modes $timing_corners

# START CELLS
set ::start_status [dict create]
foreach inst [$block getInsts] {
  dict set ::start_status [$inst getName] [$inst getPlacementStatus]
}

# PATCH
# The plan's lines, in order. Every net that gains or loses a pin is routed again.
set ::touched [dict create]
set ::new_cells {}
set ::spares {}

proc eco_find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    error "eco: $name exists already"
  }
  odb::dbInst_create [ord::get_db_block] $master $name
  lappend ::new_cells $name
}

proc eco_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_disconnect {inst_name pin} {
  set term [[eco_find_inst $inst_name] findITerm $pin]
  set net [$term getNet]
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
  $term disconnect
}

proc eco_connect {inst_name pin net_name} {
  set term [[eco_find_inst $inst_name] findITerm $pin]
  if {$term eq "NULL"} {
    error "eco: no pin $pin on $inst_name"
  }
  if {[$term getNet] ne "NULL"} {
    eco_disconnect $inst_name $pin
  }
  $term connect [eco_find_net $net_name]
  dict set ::touched $net_name 1
}

proc eco_remove {inst_name} {
  set inst [eco_find_inst $inst_name]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set ::touched [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
  puts "eco: removed $inst_name"
}

proc eco_place {inst_name x y} {
  set inst [eco_find_inst $inst_name]
  if {[lsearch -exact $::new_cells $inst_name] < 0} {
    error "eco: $inst_name is a start cell and keeps its place"
  }
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
    [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# Spare gates are kept from repair and sweeps. Spare flops stay free, since the tree
# builder stops on a flop that cannot be touched.
proc eco_spare {inst_name} {
  eco_find_inst $inst_name
  lappend ::spares $inst_name
}

proc keep_spares {block} {
  foreach name $::spares {
    set inst [$block findInst $name]
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

proc eco_chains {lengths} {
  puts "scan: chains of [join $lengths { and }] flops"
}

remove_fillers
global_route -start_incremental
source $::env(ECO_PLAN)
foreach name [dict keys $::touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    dict unset ::touched $name
  }
}
keep_spares $block
global_connect
puts "eco: [llength $::new_cells] cells added ([llength $::spares] spares), [dict size $::touched] nets touched"

# PLACEMENT
# Start cells are locked, so the legalizer moves only the new ones into free sites.
proc lock_start_cells {block} {
  foreach inst [$block getInsts] {
    if {[dict exists $::start_status [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc restore_start_cells {block} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_status $name]} {
      $inst setPlacementStatus [dict get $::start_status $name]
    }
  }
}

lock_start_cells $block
adopt_region_cells $block
detailed_placement
check_placement -verbose
foreach name $::new_cells {
  set inst [$block findInst $name]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set ::touched [$net getName] 1
    }
  }
}

# ROUTING OF THE PATCH
foreach name [dict keys $::touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# A trial run stops here with timing on the global routes.
if {[info exists ::env(ECO_TRIAL)]} {
  estimate_parasitics -global_routing
  report_top_scenes eco_trial $timing_modes $timing_corners
  report_checks -path_delay max -scene func_slow -group_path_count 3 -sort_by_slack -fields {fanout cap slew} \
    -digits 3 > $reports/10_trial_setup.rpt
  set table [open $reports/10_trial_ends.tsv w]
  foreach path [find_timing_paths -path_delay max -scene func_slow -slack_max 0.5 -group_path_count 500 \
      -endpoint_path_count 1 -sort_by_slack] {
    puts $table "[get_property $path slack]\t[get_full_name [get_property $path endpoint]]\t[get_full_name [get_property $path startpoint]]"
  }
  close $table
  exit
}
detailed_route -output_drc $reports/10_patch_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
set violations 0
if {[file exists $reports/10_patch_drc.rpt]} {
  set violations [regexp -all {violation type} [read [open $reports/10_patch_drc.rpt]]]
}
puts "eco: [dict size $::touched] nets routed again, $violations router violations"

# REPAIR ON EXTRACTED WIRES
# Start cells are neither moved nor resized: repair may only add buffers and delay cells.
set start_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $::start_status [$inst getName]]} {
    lappend start_cells [$inst getName]
  }
}
set_dont_touch [get_cells $start_cells]
set_dont_use {sg13g2_sighold sg13g2_antennanp sg13g2_lgcp_1 sg13g2_slgcp_1}
set_kit_cut_resistance
# Sign-off reads the patch's paths about 0.35 ns slower than this extraction.
source $::env(ROUTED_REPAIR)
routed_repair $route_setup_margin $route_hold_margin $::env(RCX_RULES) $route_capacitance_margin
unset_dont_touch [get_cells $start_cells]
keep_spares $block
restore_start_cells $block
save_stage 10_patch

# TIMING AFTER
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS)/10_patch.spef
read_spef $::env(RESULTS)/10_patch.spef
report_top_scenes eco_patch $timing_modes $timing_corners
