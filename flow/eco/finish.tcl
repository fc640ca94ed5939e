source $::env(FLOW_DIR)/common/libraries.tcl
source $::env(FLOW_DIR)/top/config.tcl
source $::env(FLOW_DIR)/top/scenes.tcl

set ::clock_tree_built 1
load_top_stage slow $::env(INPUT_ODB)
read_top_scenes $timing_modes $timing_corners
set reports $::env(RESULTS)/reports
file mkdir $reports
set stage $::env(ECO_FINAL)

# NAMES OF ADDED CELLS
# Buffers and delay cells that repair added take the prefix eco_, so that the ECO's own
# cells stand apart from the start's by name. Registers and clock gates of the new RTL keep
# their names.
set block [ord::get_db_block]
set start_names [dict create]
set table [open $::env(ECO_START)_places.tsv]
gets $table
while {[gets $table line] >= 0} {
  dict set start_names [lindex [split $line \t] 0] 1
}
close $table
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_names $name] || [regexp {^(eco_|spare_|FILLER_)} $name]
      || [regexp {^sg13g2_(s?df|slgcp)} [[$inst getMaster] getName]]} {
    continue
  }
  $inst rename "eco_$name"
  incr renamed
}
puts "eco: $renamed repair cells renamed with the prefix eco_"

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $reports/${stage}_antenna.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage $stage
write_verilog $::env(RESULTS)/$stage.v

# TIMING ON EXTRACTED WIRES
set_kit_cut_resistance
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS)/$stage.spef
read_spef $::env(RESULTS)/$stage.spef
report_top_scenes final $timing_modes $timing_corners
report_clock_skew > $reports/${stage}_skew.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout slew cap} -digits 3 \
  > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
