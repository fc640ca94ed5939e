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
set table_sram RM_IHPSG13_1P_512x64_c2_bm_bist
set class_sram RM_IHPSG13_1P_256x16_c2_bm_bist

# Cells added by the tree, scan stitching and repair, on top of the scan netlist, as a
# share of its area. The core is sized for the final database, not the synthesized one.
set growth_allowance 0.10

# Flow buffer cells go into a region at the top of the spine, which starts this far above
# the top of lane 0 and 1's next-address bits (DOUT[44:19]).
set buffer_pattern {g_flow*.u_buffer.*}
set buffer_region_gap 20.0

# PINS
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

# SCAN
set scan_chains 2
set scan_band 40.0                             ;# height of a band that a chain crosses west to east
set scan_enable_fanout 8                       ;# the library's fanout limit
set synchronizer_pattern {*meta_q*}            ;# first stages, which must not end a chain

# CHECKS AT PLACEMENT
# Utilization is held below the final 53%, which leaves room for the tree and repairs.
set utilization_least 40.0
set utilization_most 53.0
