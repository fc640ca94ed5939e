source $::env(FLOW_DIR)/common/libraries.tcl
source $::env(FLOW_DIR)/cluster/config.tcl

set ::clock_tree_built 1
load_stage slow $::env(INPUT_ODB)
read_scenes $timing_modes $timing_corners
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(RESULTS)/reports
file mkdir $reports

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/7_route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1

# REPAIR ON EXTRACTED WIRES
# Hold into the SRAM pins came out of extraction a few picoseconds short at the fast corner
# where the estimate had met it, so the routed design is repaired with the same hold margin
# as the top's route stage.
set_kit_cut_resistance
repair_routed_timing -setup_margin 0 -hold_margin $route_hold_margin \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

# UNLOADED BUFFERS
# Timing-driven placement may give a flop's scan input a buffer or inverter of its own while
# the pin is still tied to the flop's output, and scan stitching then takes the pin away.
# Whatever repair has not reused or removed is removed here after the last repair, with any
# buffer or inverter that this leaves without a load. The wire to the removed input stays on
# its net. Spare cells are held by dont_touch and stay.
set unloaded 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists repeater($master)]} {
      set cell [lindex [get_lib_cells -quiet */$master] 0]
      set repeater($master) [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
    }
    if {!$repeater($master) || [$inst isDoNotTouch]} {
      continue
    }
    set net NULL
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        set net [$term getNet]
      }
    }
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    puts "route: $master [$inst getName] drives nothing, removed"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr unloaded
    set found 1
  }
}
puts "route: $unloaded unloaded buffers and inverters removed"

route_faults_again $reports/7_route_faults.rpt $bottom_layer $top_layer

# FILL
# Plain fill cells only: decap cells break the kit's Metal1 spacing rule.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $reports/7_route_antenna.rpt

# The database and DEF are written before extraction, which drops the router's patches.
save_stage 7_route
write_verilog $::env(RESULTS)/7_route.v

# TIMING ON EXTRACTED WIRES
set_kit_cut_resistance
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS)/7_route.spef
read_spef $::env(RESULTS)/7_route.spef
report_scenes route $timing_modes $timing_corners
report_clock_skew > $reports/7_route_skew.rpt
report_checks -path_delay max -group_path_count 20 -fields {fanout slew cap} -digits 3 > $reports/7_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/7_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_route_electrical.rpt
