source $::env(FLOW_DIR)/common/libraries.tcl
source $::env(FLOW_DIR)/top/config.tcl
source $::env(FLOW_DIR)/top/scenes.tcl

set ::clock_tree_built 1
load_top_stage slow $::env(INPUT_ODB)
read_top_scenes $timing_modes $timing_corners
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[llength $repair_dont_use] > 0} {
  set_dont_use [concat {sg13g2_sighold sg13g2_antennanp sg13g2_lgcp_1 sg13g2_slgcp_1} $repair_dont_use]
}
set reports $::env(RESULTS)/reports
file mkdir $reports

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/7_route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
set violations 0
if {[file exists $reports/7_route_drc.rpt]} {
  set violations [regexp -all {violation type} [read [open $reports/7_route_drc.rpt]]]
}
puts "route: $violations router violations"

# REPAIR ON EXTRACTED WIRES
# Sign-off extracts with 12% more capacitance at the slow corner and 12% less at the fast
# one, so the routed design is repaired with margins for both. Capacitance gets a margin for
# the same 12%, since sign-off found a boundary register driving 315 fF against its 300 fF
# limit where this stage read about 281 fF.
# The 140 MHz grade takes every round that gains (ROUTED_REPAIR), since its verdict return
# across the die ended two rounds short of the margin.
set_kit_cut_resistance
if {[info exists ::env(ROUTED_REPAIR)]} {
  source $::env(ROUTED_REPAIR)
  routed_repair $route_setup_margin $route_hold_margin $::env(RCX_RULES) $route_capacitance_margin
} else {
  repair_routed_timing -setup_margin $route_setup_margin -hold_margin $route_hold_margin \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -design_args [list -cap_margin $route_capacitance_margin -slew_margin $route_capacitance_margin]
}
route_faults_again $reports/7_route_faults.rpt $bottom_layer $top_layer
save_stage 7_route

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS)/7_route.spef
read_spef $::env(RESULTS)/7_route.spef
report_top_scenes route $timing_modes $timing_corners
