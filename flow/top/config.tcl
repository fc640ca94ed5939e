# FLOORPLAN
# Sizes from the synthesized top (19,510 logic cells, 4,736 registers). The verdict store
# and egress, taken as the cones of their registers, hold about 350,000 um2 with scan
# flops, and the rest of the top about 150,000 um2. At 1.5:1 the column width is 1.5 times
# the die height less the cluster row, so every 10 um of strip widens the column by 15 um.
# A strip of 320 um gives a column of 497 um and a store region above the keep-out of
# 738,000 um2, near 48% with scan flops before repair, which leaves room for the read and
# write wiring.
# The strip holds the other cells at under 20% and leaves most of its Metal3 and Metal5
# tracks to the west-to-east buses, which cannot cross a cluster.
set site CoreSite
set aspect 1.5                                 ;# die width over height
set edge_margin 15.0                           ;# south and north, for pins and supply taps
set channel_width 30.0                         ;# between clusters
set strip_height 320.0                         ;# top logic along the north
set keepout_share 0.04                         ;# of the die, for the process monitor
set cluster_halo 5.0                           ;# rows cut this far from a cluster, for pin escape
set cluster_number_pattern {([0-9])[^0-9]*$}   ;# last digit of a cluster instance's name

# The low-power build's clusters are 691.20 um wide, 8.80 um narrower than release 1.2's,
# which widens the column by about 35 um at the same height. With a strip 20 um lower the
# top's logic has about 1.96 mm2 in the strip and the column at 1.5:1, 3.5% less than
# release 1.2's 2.03 mm2.
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "lp"} {
  set strip_height 300.0
}

# Verdict store and egress: their registers and the logic whose inputs all come from them,
# or whose outputs all go to them, sit in one region of the column. The store's tail pointer
# stays out of it, since it counts first beats in the cycle of the ingress TVALID on the west
# edge, and the head pointer stays in, since it counts releases in the cycle of the m_axis
# TREADY on the east edge.
set store_patterns {{^u_reorder\.(data_q|context_q|complete_q|head_select_q|head_q|return_|g_)} {^u_egress\.}}
set store_gap 10.0                             ;# from the keep-out and the east edge

# Boundary registers, by instance name, above their cluster's pins
set boundary_pattern {g_boundary\\?\[([0-3])\\?\]}
set boundary_band 60.0                         ;# strip height kept for boundary registers

# PINS
# Release 1.2 and its 140 MHz grade keep every pin where release 1.2's layout has it.
if {![info exists ::env(GRADE)] || $::env(GRADE) eq "140"} {
  set pin_positions top/pins_release_1_2.tsv
}
# The low-power build keeps every pin on its edge and in release 1.2's order, on the places
# that its own outline gives.
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "lp"} {
  set pin_order top/pins_release_1_2.tsv
}
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set ring_channel 1                             ;# ring pins at the mouth of the channel east of this cluster
set north_pin_width 300.0                      ;# clock, reset and test pins, centred on the strip
set verdict_pin_span 400.0                     ;# m_axis pins, centred on the store region

# ROUTING
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1

# POWER GRID
set rail_width 0.44
set topmetal1_width 10.0                       ;# column pairs
set topmetal1_spacing 4.0
set channel_strap_width 7.0                    ;# a pair of 18 um in the 19.36 um that rows leave in a channel
set column_pitch 60.0                          ;# TopMetal1 pairs over the column
set topmetal2_width 18.0                       ;# north-south over each cluster pin strap
set column_topmetal2_width 8.0                 ;# over each column TopMetal1 strap
set header_depth 28.0                          ;# TopMetal2 header along the edge at each tap
set header_gap 6.0                             ;# other rail's straps stop this far from a header
set tap_width 40.0                             ;# TopMetal2 supply taps on the north and south edges

# PLACEMENT
set place_density 0.65
set port_buffer sg13g2_buf_4
set setup_uncertainty 0.25
set timing_derate 0.05

# SCAN
set block_chains 8

# RESET SYNCHRONIZER
if {[info exists ::env(GRADE)] && $::env(GRADE) in {140 s64 lp}} {
  set reset_sync_pattern {u_ring_head.u_core_reset_sync.u_sync.*}
  set reset_sync_depth 40.0                    ;# below the north edge margin
}

# SPARE CELLS
# Every release has seven islands along the middle of the strip and five down the middle of
# the column above the keep-out, with the mix of release 1.1's islands.
set spare_strip_islands 7
set spare_column_islands 5
set spare_mix {sg13g2_inv_2 4 sg13g2_nand2_1 4 sg13g2_nor2_1 4 sg13g2_mux2_1 4 sg13g2_buf_4 4 sg13g2_sdfrbpq_1 4}
set spare_fanout 8

# CLOCK TREE
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8                       ;# the kit's fanout limit binds the tree too
set clock_cluster_diameter 100.0
set clock_max_skew 0.3
set clock_pin_buffer sg13g2_buf_2              ;# in front of each cluster's clk pin
set clock_pin_tolerance 0.05
set cluster_latency_arc max_clock_tree_path    ;# of the cluster's view, at its clk pin

# At the 140 MHz grade and in the derivative the view's max_clock_tree_path is that of the
# capture flops, which lag the rest of the cluster's tree (0.67 ns and about 0.5 ns). The min
# path lies within 0.1 ns of the cluster's other registers, so the pins are balanced to it.
if {[info exists ::env(GRADE)] && $::env(GRADE) in {140 s64}} {
  set cluster_latency_arc min_clock_tree_path
}

# REPAIR MARGINS OF THE GRADE AND THE DERIVATIVE
# Timing across both levels read the verdict outputs' hold 0.03 to 0.04 ns short at the fast
# corner, against a mean arrival that takes in the clusters' registers; the flow holds them
# 0.1 ns harder than their budget (see the top's constraints). The low-power build keeps
# these fixes.
if {[info exists ::env(GRADE)] && $::env(GRADE) in {140 s64 lp}} {
  set ::flow_output_hold_margin 0.1
}

# REPAIR AFTER THE TREE
set timing_modes {func mbist scan_shift}
set timing_corners {slow fast}
set setup_margin 0.1
set hold_margin 0.08
set groute_setup_margin 0.6
set capacitance_margin 35                      ;# percent; routed wires came out 11% over the estimate and sign-off extracts 12% more
set slew_margin 20                             ;# percent
set repair_dont_use {}                         ;# cells that repair may not add, on top of the fixed list
set hold_port_nets 0                           ;# port nets dont_touch from placement on

# At the 140 MHz grade repair strung sg13g2_buf_1 repeaters along the verdict return across
# the die, each driving 90 to 140 fF at a 0.6 to 0.9 ns slew, which sign-off read 0.3 to
# 0.5 ns slower than the flow's extraction. The derivative's wider die has longer runs still.
if {[info exists ::env(GRADE)] && $::env(GRADE) in {140 s64 lp}} {
  set repair_dont_use {sg13g2_buf_1}
  set hold_port_nets 1
}

# ROUTING
set layer_adjustments {Metal2 0.35 Metal3 0.3 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set route_setup_margin 1.2                      ;# sign-off read 0.6 ns less than this flow's extraction
set route_hold_margin 0.05                      ;# twice the largest excess of this flow's extraction over sign-off's
set route_capacitance_margin 15                  ;# percent; sign-off extracts 12% more at the slow corner
set eco_hold_margin 0.04                       ;# over 2,141 hold ends below 0.2 ns, this flow read at most 0.023 ns more than sign-off
set eco_delay_cell sg13g2_dlygate4sd1_1
# Sign-off read the low-power top's reset net behind rebuffer356 at 2.64 ns of slew against
# the kit's 2.507 ns at the slow corner, where this flow's scaled extraction read it within;
# its ECO judges slews against that limit less 10%.
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "lp"} {
  set limit_max_transition 2.25
}
if {[info exists ::env(GRADE)] && $::env(GRADE) in {s64 lp}} {
  set limit_capacitance_scale 1.12             ;# sign-off's slow-corner extraction over this flow's
  set limit_buffer sg13g2_buf_4
}
set eco_delay_setup 0.6                        ;# setup slack an end needs before it takes a delay cell
set route_least_slack -0.3                     ;# no detailed routing from a global route worse than this
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
