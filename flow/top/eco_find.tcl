source $::env(FLOW_DIR)/common/libraries.tcl
source $::env(FLOW_DIR)/top/config.tcl
source $::env(FLOW_DIR)/top/scenes.tcl

set ::clock_tree_built 1
load_top_stage slow $::env(INPUT_ODB)
read_top_scenes $timing_modes $timing_corners

# EXTRACTION
# A session of its own, since extraction drops the router's patches from the design in
# memory, and the edits must start from the saved routes.
set_kit_cut_resistance
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_PLAN).spef
read_spef $::env(ECO_PLAN).spef
report_top_scenes eco_before $timing_modes $timing_corners

# HOLD ENDS BELOW THE MARGIN
# The worst scene of each end decides. Each end carries its setup slack, so that the apply
# step pads only ends whose setup pays for a delay cell.
set ends [dict create]
foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 100000 \
    -endpoint_path_count 1] {
  set name [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![dict exists $ends $name] || [dict get $ends $name] > $slack} {
    dict set ends $name $slack
  }
}
set plan [open $::env(ECO_PLAN) w]
dict for {name slack} $ends {
  set setup [get_property [lindex [find_timing_paths -path_delay max -to [get_pins $name]] 0] slack]
  puts $plan "hold\t$name\t$slack\t$setup"
}

# NETS OVER A LIMIT LESS ITS MARGIN
# Where set, the limits are judged on the extraction scaled as sign-off scales it at the
# slow corner: a 950 um scan link of the derivative's top met its limit here at 280 fF and
# read 315 fF at sign-off.
if {[info exists limit_capacitance_scale]} {
  set input [open $::env(ECO_PLAN).spef]
  set output [open $::env(ECO_PLAN).scaled.spef w]
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)$} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $limit_capacitance_scale}] $unit"
    }
    puts $output $line
  }
  close $input
  close $output
  read_spef $::env(ECO_PLAN).scaled.spef
}
set limits 0
set report $::env(ECO_PLAN).limits
if {[info exists limit_max_transition]} {
  set_max_transition $limit_max_transition [current_design]
}
report_check_types -max_slew -max_capacitance -violators > $report
set lines [open $report]
while {[gets $lines line] >= 0} {
  if {[regexp {^\s*(\S+)\s+.*\(VIOLATED\)} $line -> pin]} {
    puts $plan "limit\t$pin\t\t"
    incr limits
  }
}
close $lines
close $plan
puts "eco: [dict size $ends] hold ends below $eco_hold_margin ns, $limits pins over a limit"
