# FLOORPLAN
set site CoreSite
set die_width 700.0
set target_utilization 0.53
set macro_halo 10.0                            ;# each side, rows cut to it

# The rails on the core's top and bottom rows are centred on the row edge, so the core
# stands one row inside the die to keep them and their straps within it. The core snaps
# to whole rows.
set core_margin_rows 1
set north_end_least 200.0                      ;# class SRAM and the north-end logic
set lane_pattern {lane[^0-9]*([0-3])}          ;# lane number in a table macro's name
set east_orientation R270                      ;# table macros east of the spine
set table_sram RM_IHPSG13_1P_512x64_c2_bm_bist
set class_sram RM_IHPSG13_1P_256x16_c2_bm_bist
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "s64"} {
  set table_sram RM_IHPSG13_1P_1024x64_c2_bm_bist
}

# Cells added by the tree, scan stitching, repair and port diodes, on top of the scan
# netlist, as a share of its area. The core is sized for the final database, not the
# synthesized one: the first routed database grew 12.9% over the scan netlist.
set growth_allowance 0.13
set outline_height 1905.12                     ;# die height at RTL freeze

# The 64-state derivative's tables are 1024x64 macros, 336.46 um wide when turned. At 810 um
# the corridor between the macro columns (137 um) overflowed in global routing over lanes 0
# and 1, where every net of lanes 2 and 3 passes, so the cluster is 830 um wide (157 um).
# Its east tables are mirrored rather than turned, so that every table has its data pins in
# the same order from south to north: the read bus between lanes 1 and 0, and 3 and 2, then
# crosses the corridor straight, bit for bit, instead of running half a macro length along it.
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "s64"} {
  set die_width 830.0
  set outline_height 2241.54
  set east_orientation MXR90
}

# The low-power build keeps release 1.2's height, which the macro columns and the north end
# set, and takes its width from the cells of its gated netlist: the rows that the word
# store's multiplexers leave come out of the spine and the north end together.
# Its first routed database grew 23.9% over the scan netlist, against release 1.2's 12.9%:
# the subtrees behind the word gates, whose flops the placer spreads by bit rather than by
# word, took 1,884 tree buffers against 719, and hold repair 1,052 cells against 470. Its
# macros keep 14 um of halo: along the pin edges of the narrower spine, where the lanes'
# north-south nets pass the macros, global routing stood up to three tracks over at 10 and
# 12 um.
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "lp"} {
  set macro_halo 14.0
  set derive_width 1
  set growth_allowance 0.24
}

# PINS
# Release 1.2 and its 140 MHz grade keep every pin where release 1.2's layout has it.
if {![info exists ::env(GRADE)] || $::env(GRADE) eq "140"} {
  set pin_positions cluster/pins_release_1_2.tsv
}
# The low-power build keeps every pin on its edge and in release 1.2's order, on the places
# that its own outline gives.
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "lp"} {
  set pin_order cluster/pins_release_1_2.tsv
}
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3

# ROUTING
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# POWER GRID
set rail_width 0.44
set metal5_width 2.2
set metal5_pitch 20.0
set topmetal1_width 4.0
set topmetal1_pitch 60.0

# PLACEMENT
set place_density 0.62
set place_options {}

# The low-power build's narrower spine overflowed in global routing over the word store, whose
# read multiplexers draw every word's bits to the head register, while the foot of the spine
# stood empty. Its cells are spread lower.
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "lp"} {
  set place_density 0.55
}

# SCAN
set scan_chains 2
set scan_band 40.0                             ;# height of a band that a chain crosses west to east
set scan_enable_fanout 8                       ;# the library's fanout limit
set synchronizer_pattern {*meta_q*}            ;# first stages, which must not end a chain

# In the low-power build chain 1 came to start at the ring node's ring_out_valid, which made
# the top's scan link into the cluster a crossing into ring_clk in the functional modes.
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "lp"} {
  set scan_first_off_ring 1
}

# SPARE CELLS
# The 140 MHz grade has four islands down the logic column between the table macros, each
# with the mix of release 1.1's islands (about 520 um2).
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "140"} {
  set spare_islands {{350 240} {350 720} {350 1200} {350 1580}}
  set spare_mix {sg13g2_inv_2 4 sg13g2_nand2_1 4 sg13g2_nor2_1 4 sg13g2_mux2_1 4 sg13g2_buf_4 4 sg13g2_sdfrbpq_1 4}
  set spare_fanout 8
}

# The derivative's four islands: three down the corridor between the table macros and one in
# the north end.
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "s64"} {
  set spare_islands {{415 300} {415 800} {415 1300} {415 1900}}
  set spare_mix {sg13g2_inv_2 4 sg13g2_nand2_1 4 sg13g2_nor2_1 4 sg13g2_mux2_1 4 sg13g2_buf_4 4 sg13g2_sdfrbpq_1 4}
  set spare_fanout 8
}

# The low-power build's four islands stand down the middle of its narrower spine.
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "lp"} {
  set spare_islands {{326 240} {326 720} {326 1200} {326 1580}}
  set spare_mix {sg13g2_inv_2 4 sg13g2_nand2_1 4 sg13g2_nor2_1 4 sg13g2_mux2_1 4 sg13g2_buf_4 4 sg13g2_sdfrbpq_1 4}
  set spare_fanout 8
}

# CLOCK TREE
# Leaf clusters stay within the library's fanout limit of 8, which binds clock nets too.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 60.0
set clock_buffer_distance 160.0
set clock_max_skew 0.15

# The capture lag of the table read, bounds at the slow corner in ns: the 140 MHz grade's,
# and the 64-state derivative's for the 1024x64 macro's slower read at 120 MHz
if {[info exists ::env(GRADE)] && $::env(GRADE) in {140 s64}} {
  set capture_lag {0.6 0.8}
  set capture_lag_cell sg13g2_dlygate4sd1_1
  set capture_lag_root sg13g2_buf_8
  set capture_lag_driver sg13g2_buf_4
  set capture_lag_fanout 8                     ;# flops on each driver, the library's limit
  set capture_lag_stages 6
}

# One delay cell alone gives the branch 0.66 ns, so the derivative's shorter lag is built
# from buffer stages.
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "s64"} {
  set capture_lag {0.40 0.70}
  set capture_lag_cell sg13g2_buf_2
}

# REPAIR AFTER THE TREE
# Every mode at the slow and fast corners. Hold into the SRAM pins needs a margin, since the
# macros' own hold times grow more than the cells' delays from corner to corner.
set timing_modes {func mbist scan_shift}
set timing_corners {slow fast}
set setup_margin 0.2
set hold_margin 0.1
set route_hold_margin 0.05                     ;# twice the largest excess of this flow's extraction over sign-off's
# Sign-off read the derivative's hold into the class map's A_DIN 0.022 ns below this flow.
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "s64"} {
  set route_hold_margin 0.08
}
set dont_use_cells {sg13g2_sighold sg13g2_antennanp sg13g2_lgcp_1 sg13g2_slgcp_1}
set port_buffer sg13g2_buf_2
set port_buffer_reach 50.0                     ;# um from its port, or the port gets a buffer of its own

# GLOBAL ROUTE
# Capacity cuts weighted toward Metal2, where pin access crowds the detailed router.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# The derivative's corridor routed with no violation left from a global route that was
# 15,500 tracks over at 0.65 on Metal2, so Metal2 keeps more of its capacity there.
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "s64"} {
  set layer_adjustments {Metal2 0.35 Metal3 0.5 Metal4 0.15 Metal5 0.15}
}
# The low-power build's narrower spine asks the same of its vertical layers over the word
# store, and Metal4 along the east column's pin edge, where the lanes' north-south nets pass
# the macros, stood single tracks over at a 15% cut; it takes the top's 10%.
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "lp"} {
  set layer_adjustments {Metal2 0.35 Metal3 0.5 Metal4 0.1 Metal5 0.15}
}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set route_least_slack -0.1                     ;# below it the stage stops before detailed routing

# DETAILED ROUTE
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# CHECKS
# Utilization at placement is held below the final 53%, which leaves room for the tree
# and repairs. The routed database must land near 53%.
set utilization_least 40.0
set utilization_most 53.0
set final_utilization_least 52.0
set final_utilization_most 54.0
