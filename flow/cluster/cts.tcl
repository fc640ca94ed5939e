source $::env(FLOW_DIR)/common/libraries.tcl
source $::env(FLOW_DIR)/cluster/config.tcl

load_stage slow $::env(INPUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# CLOCK TREE
# Built in the main mode alone, where test_mode selects ring_clk at the ring clock mux.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -max_skew $clock_max_skew

# PORT BUDGETS AFTER THE TREE
# With the tree built the SDC counts port delays from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_scenes $timing_modes $timing_corners
estimate_parasitics -placement
report_scenes cts_before_repair $timing_modes $timing_corners

# REPAIR
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin

# PORT BUFFERS
# Repair moves loads onto input port nets and takes out port buffers, and inputs held by
# case analysis never got one. Each input gets a single buffer again, held by dont_touch
# on the port net so that later repairs keep it.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set restored 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}
      || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
    continue
  }
  set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  set first [[lindex $loads 0] getInst]
  set port_x [expr {[[$bterm getBBox] xCenter] / double($dbu)}]
  set port_y [expr {[[$bterm getBBox] yCenter] / double($dbu)}]
  lassign [$first getLocation] buffer_x buffer_y
  set reach [expr {abs($buffer_x / double($dbu) - $port_x) + abs($buffer_y / double($dbu) - $port_y)}]
  # Placement repair can leave a port's lone buffer a millimetre away, and a view's pin then
  # carries that wire as one lumped load, which flat timing of the top reads 80 ps apart.
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[$first getMaster] getName]]
      || $reach > $port_buffer_reach} {
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer -location [list $port_x $port_y]
    incr restored
  }
  set_dont_touch [get_nets [$net getName]]
}
puts "cts: $restored input port buffers restored"
detailed_placement
check_placement -verbose

# REPORTS
set reports $::env(RESULTS)/reports
file mkdir $reports
estimate_parasitics -placement
report_scenes cts $timing_modes $timing_corners
report_clock_skew > $reports/5_cts_skew.rpt
report_clock_latency > $reports/5_cts_latency.rpt
report_checks -path_delay max -group_path_count 20 -fields {fanout slew cap} -digits 3 > $reports/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.rpt

save_stage 5_cts
