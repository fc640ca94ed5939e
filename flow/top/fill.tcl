source $::env(FLOW_DIR)/common/libraries.tcl
source $::env(FLOW_DIR)/top/config.tcl
source $::env(FLOW_DIR)/top/scenes.tcl

set ::clock_tree_built 1
load_top_stage slow $::env(INPUT_ODB)
read_top_scenes $timing_modes $timing_corners
set reports $::env(RESULTS)/reports
file mkdir $reports

# FILL
# Plain fill cells only: decap cells break the kit's Metal1 spacing rule.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $reports/9_fill_antenna.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# The database and DEF are written before extraction, which drops the router's patches.
save_stage 9_fill
write_verilog $::env(RESULTS)/9_fill.v

# TIMING ON EXTRACTED WIRES
set_kit_cut_resistance
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS)/9_fill.spef
read_spef $::env(RESULTS)/9_fill.spef
report_top_scenes final $timing_modes $timing_corners
report_clock_skew > $reports/9_fill_skew.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout slew cap} -digits 3 \
  > $reports/9_fill_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 > $reports/9_fill_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_fill_electrical.rpt
