source $::env(FLOW_DIR)/common/libraries.tcl
source [file join [file dirname [info script]] common.tcl]

# Lag of each lane's capture flops (entry_q) behind its table's A_CLK, at one corner, from
# the routed cluster with its parasitics scaled as sign-off scales them. Every flop of the
# lane must lie within the corner's bounds.
set corner $::env(CORNER)
read_corner_liberty $corner
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)
array set bounds $::env(LAG_BOUNDS)
lassign $bounds($corner) least most

for {set lane 0} {$lane < 4} {incr lane} {
  set macro [get_cells -hierarchical "*lane?${lane}?.u_lane.u_table.u_macro"]
  set flops [get_cells -hierarchical "*lane?${lane}?.u_lane.entry_q*"]
  if {[llength $macro] != 1 || [llength $flops] == 0} {
    error "lane $lane: [llength $macro] tables and [llength $flops] capture flops found"
  }
  set macro_arrival [get_property [get_pins -of_objects $macro -filter "name==A_CLK"] arrival_max_rise]
  set lags [lmap pin [get_pins -of_objects $flops -filter "name==CLK"] {
    expr {[get_property $pin arrival_max_rise] - $macro_arrival}
  }]
  set low [tcl::mathfunc::min {*}$lags]
  set high [tcl::mathfunc::max {*}$lags]
  target "capture lag, lane $lane, $corner, [llength $lags] flops" [format "%.3f to %.3f ns" $low $high] \
    [format "%.2f to %.2f ns" $least $most] [expr {$low >= $least && $high <= $most}]
}
finish
