# FLOORPLAN
set site CoreSite
set edge_margin 15.0                           ;# south and north, for pins and supply taps
set channel_width 30.0                         ;# between clusters
set strip_height 180.0                         ;# top logic along the north
set column_width 260.0                         ;# east of the last cluster
set keepout_share 0.04                         ;# of the die, for the process monitor
set cluster_halo 1.0                           ;# rows cut this far from a cluster
set cluster_number_pattern {([0-9])[^0-9]*$}   ;# last digit of a cluster instance's name

# Cells that are held to a part of the strip or the column, by instance name
set boundary_pattern {g_boundary\\?\[([0-3])\\?\]}
set ingress_pattern {^u_ingress[01]\.}
set ingress_width 250.0                        ;# west end of the strip
set boundary_band 40.0                         ;# strip height kept for boundary registers

# PINS
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set ring_channel 1                             ;# ring pins at the mouth of the channel east of this cluster
set north_pin_width 300.0                      ;# clock, reset and test pins, centred on the strip

# ROUTING
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1

# POWER GRID
set rail_width 0.44
set topmetal1_width 10.0
set topmetal1_spacing 4.0
set column_straps 2                            ;# TopMetal1 pairs over the column, besides the channel ones
set topmetal2_width 10.0
set topmetal2_pitch 120.0
set tap_width 30.0                             ;# TopMetal2 supply taps on the north and south edges
set north_taps 3                               ;# per rail
set south_taps 2

# PLACEMENT
set place_density 0.55
set setup_uncertainty 0.25
set timing_derate 0.05

# SCAN
set block_chains 8
