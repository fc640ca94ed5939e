source $::env(FLOW_DIR)/common/libraries.tcl
source $::env(FLOW_DIR)/top/config.tcl
source $::env(FLOW_DIR)/top/regions.tcl
source $::env(FLOW_DIR)/top/scenes.tcl

load_top_stage slow $::env(INPUT_ODB)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat {sg13g2_sighold sg13g2_antennanp sg13g2_lgcp_1 sg13g2_slgcp_1} $repair_dont_use]

# CLOCK TREE
# Built in the main mode, where test_mode holds ring_clk at the ring clock mux. Each
# cluster's gate stays the one placed above its clk pin, and the tree allows for the
# clock latency that the cluster's view gives at that pin.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew -no_gate_clones
adopt_region_cells $block
detailed_placement

# PORT BUDGETS AFTER THE TREE
# With the tree built, the SDC counts port delays from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# CLUSTER CLOCK PINS
# The tree builder leaves each cluster's clk pin right behind its gate, well ahead of the
# boundary registers on the same gated clock. Buffers go in front of the pin until the
# clock reaches it by the cluster's own latency (the view's arc named in the settings, at
# the sharpest slew) ahead of the mean arrival at that cluster's boundary registers.
set view [read [open $::env(CLUSTER_LIB)]]
set pin_start [string first {pin("clk")} $view]
set arc_start [string first $cluster_latency_arc $view $pin_start]
if {$pin_start < 0 || $arc_start < 0 || [string first {pin(} $view [expr {$pin_start + 1}]] < $arc_start
    || ![regexp -start $arc_start {values\("([0-9.]+)} $view -> view_latency]} {
  error "no $cluster_latency_arc at clk in $::env(CLUSTER_LIB)"
}
set clusters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend clusters [$inst getName]
  }
}
foreach inst [lsort $clusters] {
  regexp $cluster_number_pattern $inst -> number
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical "g_boundary\\\[$number\\\]*/CLK"] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set target [expr {$total / $count - $view_latency}]
  set clock_pin [get_pins $inst/clk]
  lassign [[[$block findInst $inst] findITerm clk] getAvgXY] found x y
  set added 0
  while {[get_property $clock_pin arrival_max_rise] < $target - $clock_pin_tolerance && $added < 40} {
    insert_buffer -buffer_cell $clock_pin_buffer -load_pins [list $clock_pin] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 + 10.0}]] \
      -buffer_name ${inst}_clock_delay -net_name ${inst}_clock_delay
    incr added
    estimate_parasitics -placement
  }
  puts [format "cts: %s clk at %.3f ns after %d buffers, boundary registers at %.3f ns, view latency %.3f ns" \
    $inst [get_property $clock_pin arrival_max_rise] $added [expr {$total / $count}] $view_latency]
}
adopt_region_cells $block
detailed_placement
read_top_scenes $timing_modes $timing_corners
estimate_parasitics -placement
report_top_scenes cts_before_repair $timing_modes $timing_corners

# REPAIR AT BOTH CORNERS
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
adopt_region_cells $block
detailed_placement
check_placement -verbose

# REPORTS
set reports $::env(RESULTS)/reports
file mkdir $reports
estimate_parasitics -placement
report_top_scenes cts $timing_modes $timing_corners
report_clock_skew > $reports/5_cts_skew.rpt
report_clock_latency > $reports/5_cts_latency.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout slew cap} -digits 3 \
  > $reports/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 > $reports/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.rpt

save_stage 5_cts
