source $::env(FLOW_DIR)/common/libraries.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/cluster/config.tcl

load_stage slow $::env(INPUT_ODB)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {sg13g2_sighold sg13g2_antennanp sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlygate*}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density {*}$place_options

# SCAN CHAINS
scan_stitch $block $scan_chains $scan_band $synchronizer_pattern [info exists scan_first_off_ring]

# SPARE CELLS
if {[info exists spare_islands]} {
  source $::env(FLOW_DIR)/common/spares.tcl
  place_spare_islands $block $spare_islands $spare_mix $spare_fanout
}

# REPAIR
# scan_en is held at 0 by case analysis in this mode, but its tree is built here all the same.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -case_ports
detailed_placement
check_placement -verbose
if {[info exists spare_islands]} {
  report_spare_islands $block
}

# TIMING
set reports $::env(RESULTS)/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {fanout slew cap} -digits 3 \
  > $reports/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]

# UTILIZATION
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set row_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
puts [format "place: WNS %.3f ns, TNS %.3f ns at the slow corner" $wns $tns]
puts [format "place: %d instances, cell area %.0f um2, %.1f%% of the rows" \
  [llength [$block getInsts]] $cell_area [expr {100.0 * $cell_area / $row_area}]]

save_stage 4_place
write_verilog $::env(RESULTS)/4_place.v
