source $::env(FLOW_DIR)/common/libraries.tcl
source $::env(FLOW_DIR)/top/config.tcl
source $::env(FLOW_DIR)/top/regions.tcl
source $::env(FLOW_DIR)/top/scenes.tcl

set ::clock_tree_built 1
load_top_stage slow $::env(INPUT_ODB)
read_top_scenes $timing_modes $timing_corners
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat {sg13g2_sighold sg13g2_antennanp sg13g2_lgcp_1 sg13g2_slgcp_1} $repair_dont_use]
set reports $::env(RESULTS)/reports
file mkdir $reports
lassign [split $signal_layers -] bottom_layer top_layer

# PLAN
set hold_ends {}
set limit_misses 0
set limit_pins {}
set plan [open $::env(ECO_PLAN)]
while {[gets $plan line] >= 0} {
  lassign [split $line \t] kind name value setup
  if {$kind eq "hold"} {
    if {$setup ne "" && $setup < $eco_delay_setup} {
      puts "eco: $name left, hold $value ns, setup $setup ns"
    } else {
      lappend hold_ends $name
    }
  } elseif {$kind eq "limit"} {
    incr limit_misses
    lappend limit_pins $name
  }
}
close $plan

set status [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  dict set masters [$inst getName] [$inst getMaster]
}
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

# EDITS
# A delay cell in front of each hold end, and the limit repair where the plan lists a miss.
# Fill, if any, comes out first and the fill stage puts it back.
remove_fillers
global_route -start_incremental
foreach name $hold_ends {
  insert_buffer -buffer_cell $eco_delay_cell -load_pins [get_pins $name] -buffer_name eco_hold -net_name eco_hold
}
if {$limit_misses > 0} {
  estimate_parasitics -global_routing
  repair_design -cap_margin $route_capacitance_margin -slew_margin $route_capacitance_margin
}

# The estimate can read a driver under its limit that the extraction put over it, and then
# repair leaves it. Where set, such a driver gets a buffer halfway to its loads.
if {[info exists limit_buffer]} {
  set count 0
  foreach name $limit_pins {
    set driver [get_pins $name]
    set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
    if {[llength $loads] == 0} {
      continue
    }
    lassign [[$block findITerm $name] getAvgXY] found driver_x driver_y
    set sum_x 0.0; set sum_y 0.0
    foreach load $loads {
      lassign [[$block findITerm [get_full_name $load]] getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]; set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {($driver_x + $sum_x / [llength $loads]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {($driver_y + $sum_y / [llength $loads]) / 2.0 / [$block getDbUnitsPerMicron]}]
    insert_buffer -buffer_cell $limit_buffer -load_pins $loads -location [list $x $y] \
      -buffer_name eco_limit -net_name eco_limit
    incr count
  }
  puts "eco: $count drivers over a limit buffered halfway to their loads"
}

# Cells already placed stay where they are: only new and resized cells are legalized.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [$inst getMaster]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
adopt_region_cells $block
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name]} {
    $inst setPlacementStatus [dict get $status $name]
  }
}
check_placement -verbose

# Every net with a new, resized or moved cell on it is routed again.
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [$inst getMaster]
      && [dict get $places $name] eq [$inst getLocation]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
global_route -end_incremental
detailed_route -output_drc $reports/$::env(ECO_STAGE)_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $reports/$::env(ECO_STAGE)_antenna.rpt
set violations 0
if {[file exists $reports/$::env(ECO_STAGE)_drc.rpt]} {
  set violations [regexp -all {violation type} [read [open $reports/$::env(ECO_STAGE)_drc.rpt]]]
}
puts "eco: [llength $hold_ends] delay cells, $limit_misses limit misses repaired, [llength $nets] nets routed again, $violations router violations"
save_stage $::env(ECO_STAGE)

# TIMING AFTER
set_kit_cut_resistance
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS)/$::env(ECO_STAGE).spef
read_spef $::env(RESULTS)/$::env(ECO_STAGE).spef
report_top_scenes eco $timing_modes $timing_corners
set after [dict create]
foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 100000 \
    -endpoint_path_count 1] {
  set name [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![dict exists $after $name] || [dict get $after $name] > $slack} {
    dict set after $name $slack
  }
}
set table [open $reports/$::env(ECO_STAGE)_hold.tsv w]
puts $table "end\tslack_ns"
dict for {name slack} $after {
  puts $table "$name\t$slack"
}
close $table
puts "eco: [dict size $after] hold ends below $eco_hold_margin ns after the round"
