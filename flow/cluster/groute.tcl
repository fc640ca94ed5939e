source $::env(FLOW_DIR)/common/libraries.tcl
source $::env(FLOW_DIR)/cluster/config.tcl

set ::clock_tree_built 1
load_stage slow $::env(INPUT_ODB)
read_scenes $timing_modes $timing_corners
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set reports $::env(RESULTS)/reports
file mkdir $reports

# DIODES AT THE INPUT PORTS
# The abstract that the top reads carries no antenna figures, so the top cannot see the
# wire inside the cluster between an input pin and its first gate. Each input gets a diode
# beside that gate.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  # Port nets are under dont_touch, which refuses new connections.
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set diode [odb::dbInst_create $block $diode_master "port_diode_[incr diodes]"]
    lassign [[$term getInst] getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
  }
  $net setDoNotTouch $held
}
global_connect
detailed_placement
puts "groute: $diodes diodes at input port loads"

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The router writes no report when nothing is over, so an earlier run's must not stand.
file delete -force $reports/6_groute_congestion.rpt $reports/6_groute_congestion_repair.rpt
global_route -congestion_report_file $reports/6_groute_congestion.rpt -verbose

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $reports/6_groute_antenna.rpt

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_scenes groute_before_repair $timing_modes $timing_corners
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
  # Where setup is met a hold miss gets hold repair alone: the whole repair also resizes
  # cells on paths that met, which took 3,200 um2 at the 140 MHz grade for a 0.011 ns miss.
  global_route -start_incremental
  if {[worst_slack -max] < 0} {
    repair_timing -setup_margin 0 -hold_margin $hold_margin
  } else {
    repair_timing -hold -hold_margin $hold_margin
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/6_groute_congestion_repair.rpt
  estimate_parasitics -global_routing
}
report_scenes groute $timing_modes $timing_corners

report_checks -path_delay max -group_path_count 20 -fields {fanout slew cap} -digits 3 > $reports/6_groute_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/6_groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_groute_electrical.rpt

set setup [worst_slack -max]
set hold [worst_slack -min]
if {$setup < $route_least_slack || $hold < $route_least_slack} {
  error [format "groute: setup %.3f ns, hold %.3f ns is too far from met to start detailed routing" $setup $hold]
}

save_stage 6_groute
