source $::env(FLOW_DIR)/common/libraries.tcl
source $::env(FLOW_DIR)/top/config.tcl
source $::env(FLOW_DIR)/top/scenes.tcl

set ::clock_tree_built 1
load_top_stage slow $::env(INPUT_ODB)
read_top_scenes $timing_modes $timing_corners
set reports $::env(RESULTS)/reports
file mkdir $reports

# UNLOADED BUFFERS
# As in the cluster's route stage, a buffer or inverter that drives nothing after the last
# repair is removed, with any that this leaves without a load. Spare cells stay.
set block [ord::get_db_block]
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
    puts "final: $master [$inst getName] drives nothing, removed"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr unloaded
    set found 1
  }
}
puts "final: $unloaded unloaded buffers and inverters removed"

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
