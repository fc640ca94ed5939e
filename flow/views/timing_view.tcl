source $::env(FLOW_DIR)/common/libraries.tcl

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
read_corner_liberty $corner
if {[info exists ::env(VIEW_BLOCK_LIB)]} {
  read_liberty $::env(VIEW_BLOCK_LIB)
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The view is written without port drivers, since a driver's delay would be counted into
# every arc. The cluster's constraints leave them out when ::timing_view is set. The top's
# set them in every case, so the command is passed over while they are read.
set ::timing_view 1
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_of_constraints
proc set_driving_cell {args} {
  incr ::drivers_passed
}
set ::drivers_passed 0
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename set_driving_cell_of_constraints set_driving_cell
puts "views: $::drivers_passed set_driving_cell commands passed over"

# MODEL
puts [format "views: %s %s %s, setup %.3f ns, hold %.3f ns" $::env(VIEW_LEVEL) $mode $corner \
  [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name $::env(VIEW_LEVEL)_${mode}_$corner $::env(VIEW_LIB)

# NODE NUMBERS
# The cluster matches each ring header against node_id, which the top ties to a different
# number for each cluster. Written with node_id free, the view keeps both senses of that
# match on the ring pins, 0.1 to 0.26 ns more than any one cluster sees at the slow corner.
# The view is therefore also written once for each number, and flow/views/node_arcs.py
# gives each pin whose arcs differ one set for each number, under a when condition.
if {[info exists ::env(VIEW_NODE_MODELS)]} {
  set bits [llength [get_ports node_id*]]
  for {set number 0} {$number < (1 << $bits)} {incr number} {
    for {set bit 0} {$bit < $bits} {incr bit} {
      set_case_analysis [expr {$number >> $bit & 1}] [get_ports "node_id\[$bit\]"]
    }
    write_timing_model -library_name $::env(VIEW_LEVEL)_${mode}_$corner $::env(VIEW_NODE_MODELS)_$number.lib
  }
  puts "views: $::env(VIEW_LEVEL) $mode $corner written for [expr {1 << $bits}] node numbers"
}
