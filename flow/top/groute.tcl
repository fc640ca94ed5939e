source $::env(FLOW_DIR)/common/libraries.tcl
source $::env(FLOW_DIR)/top/config.tcl
source $::env(FLOW_DIR)/top/regions.tcl
source $::env(FLOW_DIR)/top/scenes.tcl

set ::clock_tree_built 1
load_top_stage slow $::env(INPUT_ODB)
read_top_scenes $timing_modes $timing_corners
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat {sg13g2_sighold sg13g2_antennanp sg13g2_lgcp_1 sg13g2_slgcp_1} $repair_dont_use]
set reports $::env(RESULTS)/reports
file mkdir $reports

# DIODES AT THE CLUSTERS
# The cluster's abstract carries no antenna figures, so the router cannot see the gate
# behind a cluster input nor count a cluster output as a driver. A diode goes beside each
# cluster input pin, on the strip's first row above it, and beside each gate that a
# cluster output drives.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diode_width [$diode_master getWidth]
set ::diodes 0
proc add_diode {block master net x y} {
  set diode [odb::dbInst_create $block $master "cluster_diode_[incr ::diodes]"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set top [[$inst getBBox] yMax]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    if {[$term isInputSignal]} {
      lassign [$term getAvgXY] found x y
      add_diode $block $diode_master $net [expr {$x - $diode_width / 2}] [expr {$top + round($cluster_halo * $dbu)}]
    } elseif {[$term isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load ne $term && [$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          add_diode $block $diode_master $net $x $y
        }
      }
    }
  }
}
global_connect
adopt_region_cells $block
detailed_placement
check_placement -verbose
puts "groute: $::diodes diodes at the cluster pins"

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/6_groute_congestion.rpt -verbose

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $reports/6_groute_antenna.rpt

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_top_scenes groute_before_repair $timing_modes $timing_corners

# REPAIR ON GLOBAL ROUTES
# Capacitance is repaired with a margin, since the long boundary-to-store wires came out
# of extraction over the limit that the estimate had met. Setup is repaired with a margin
# too: long nets driven by small gates lost about 0.55 ns from global route to extraction.
global_route -start_incremental
repair_design -cap_margin $capacitance_margin -slew_margin $slew_margin
repair_timing -setup_margin $groute_setup_margin -hold_margin $hold_margin
adopt_region_cells $block
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_groute_congestion_repair.rpt

# The incremental route leaves more overflow than a whole one, so the routes are made
# again from the repaired placement.
global_route -congestion_report_file $reports/6_groute_congestion_final.rpt -verbose
estimate_parasitics -global_routing
report_top_scenes groute $timing_modes $timing_corners

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout slew cap} -digits 3 \
  > $reports/6_groute_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 > $reports/6_groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_groute_electrical.rpt

set setup [worst_slack -max]
set hold [worst_slack -min]
if {$setup < $route_least_slack || $hold < $route_least_slack} {
  error [format "groute: setup %.3f ns, hold %.3f ns is too far from met to start detailed routing" $setup $hold]
}

save_stage 6_groute
