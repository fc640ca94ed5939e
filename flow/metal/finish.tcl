source $::env(FLOW_DIR)/common/libraries.tcl
source $::env(FLOW_DIR)/top/config.tcl
source $::env(FLOW_DIR)/top/scenes.tcl

# DATABASE
# The spliced DEF read against the libraries, then checked and saved as the final stage
set ::top_liberty_read [concat $::env(CELL_LIB_SLOW) $::env(SRAM_LIBS_SLOW) $::env(CLUSTER_LIB_SLOW)]
foreach library $::top_liberty_read {
  read_liberty $library
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_lef $::env(CLUSTER_LEF)
read_def $::env(METAL_DEF)
read_sdc $::env(SDC)
source $::env(LAYER_RC)
set ::clock_tree_built 1
read_top_scenes $timing_modes $timing_corners
set reports $::env(RESULTS)/reports
file mkdir $reports
set stage 11_metal

check_placement -verbose
check_antennas -report_file $reports/${stage}_antenna.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $::env(RESULTS)/$stage.odb
write_verilog $::env(RESULTS)/$stage.v

# TIMING ON EXTRACTED WIRES
set_kit_cut_resistance
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS)/$stage.spef
read_spef $::env(RESULTS)/$stage.spef
report_top_scenes final $timing_modes $timing_corners
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout slew cap} -digits 3 \
  > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
set registers [get_cells u_ring_head.dispatch_enable_q*]
foreach {name options} [list from [list -from $registers] to [list -to $registers]] {
  report_checks -path_delay max {*}$options -group_path_count 4 -digits 3 > $reports/${stage}_dispatch_${name}_setup.rpt
  report_checks -path_delay min {*}$options -group_path_count 4 -digits 3 > $reports/${stage}_dispatch_${name}_hold.rpt
}
