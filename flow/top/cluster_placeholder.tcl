# Stands in for the cluster's abstract until that is built: a LEF of the planned size and a slow-corner
# Liberty whose arcs are the cluster's port budgets.
lassign $argv folder width height core_period
if {$width eq ""} { set width 700.0 }
if {$height eq ""} { set height 1870.0 }
file mkdir $folder

# PORTS
# name, width, direction, clock of the register behind the pin (none for ties and clocks)
set ports {
    ring_in_valid   1  input  ring_clk
    ring_in_data    16 input  ring_clk
    ring_clk        1  input  none
    ring_rst_n      1  input  ring_clk
    wake            1  output wake
    node_id         2  input  none
    clk             1  input  none
    rst_n           1  input  clk
    disp_valid      1  input  clk
    disp_flow       1  input  clk
    disp_first      1  input  clk
    disp_last       1  input  clk
    disp_bytes      2  input  clk
    disp_data       32 input  clk
    disp_context    52 input  clk
    disp_tag        5  input  clk
    cred_valid      1  output clk
    cred_flow       1  output clk
    vrd_valid       1  output clk
    vrd_flow        1  output clk
    vrd_tag         5  output clk
    vrd_data        32 output clk
    vrd_context     52 output clk
    busy            1  output clk
    test_mode       1  input  clk
    scan_en         1  input  clk
    scan_in         2  input  clk
    scan_out        2  output scan_out
    mbist_en        1  input  clk
    mbist_done      1  output clk
    mbist_fail      1  output clk
    ring_out_valid  1  output ring_clk
    ring_out_data   16 output ring_clk
}

# Budgets as the cluster's constraints give them: half the core period on either side of a core pin,
# 30% of the ring period inside a ring pin, a quarter of the core period inside scan_out, and half a
# core period for wake, whose crossing the top bounds to one core period.
if {$core_period eq ""} { set core_period 8.333 }
set ring_period 40.0
set inside [dict create clk [expr {0.5 * $core_period}] ring_clk [expr {0.3 * $ring_period}] \
    wake [expr {0.5 * $core_period}] scan_out [expr {0.25 * $core_period}]]

# LEF
set pin_count 0
foreach {name bits direction clock} $ports { incr pin_count $bits }
set track 0.48
set pin_step [expr {$track * floor(($width - 40.0) / $pin_count / $track)}]
set top_y $height

set lef [open $folder/rxe_cluster.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO rxe_cluster\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN rxe_cluster 0 0 ;"
puts $lef "  SIZE [format %.3f $width] BY [format %.3f $height] ;\n  SYMMETRY X Y ;"
set x [expr {20.0 + $track / 2}]
foreach {name bits direction clock} $ports {
    for {set bit 0} {$bit < $bits} {incr bit} {
        set pin [expr {$bits > 1 ? "$name\[$bit\]" : $name}]
        set use [expr {$name in {clk ring_clk} ? "CLOCK" : "SIGNAL"}]
        puts $lef "  PIN $pin\n    DIRECTION [string toupper $direction] ;\n    USE $use ;\n    PORT"
        puts $lef [format "      LAYER Metal4 ;\n        RECT %.3f %.3f %.3f %.3f ;" \
            [expr {$x - 0.12}] [expr {$top_y - 1.0}] [expr {$x + 0.12}] $top_y]
        puts $lef "    END\n  END $pin"
        set x [expr {$x + $pin_step}]
    }
}

# Supply pins stand for the cluster's TopMetal1 straps: 6 um wide, a pair every 200 um.
foreach {net use offset} {VDD POWER 50.0 VSS GROUND 150.0} {
    puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER TopMetal1 ;"
    for {set strap $offset} {$strap < $width - 10.0} {set strap [expr {$strap + 200.0}]} {
        puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" [expr {$strap - 3.0}] 5.0 [expr {$strap + 3.0}] [expr {$height - 5.0}]]
    }
    puts $lef "    END\n  END $net"
}

# The cluster routes Metal1 to Metal5. The pin row is left open on the pin layer.
puts $lef "  OBS"
foreach layer {Metal1 Metal2 Metal3 Metal5} {
    puts $lef [format "    LAYER %s ;\n      RECT 0 0 %.3f %.3f ;" $layer $width $height]
}
puts $lef [format "    LAYER Metal4 ;\n      RECT 0 0 %.3f %.3f ;" $width [expr {$height - 2.0}]]
puts $lef "  END\nEND rxe_cluster\n\nEND LIBRARY"
close $lef

# LIBERTY
proc scalar {group value} { return "$group (scalar) { values (\"[format %.3f $value]\"); }" }

set lib [open $folder/rxe_cluster_slow.lib w]
puts $lib "library (rxe_cluster_slow) {"
puts $lib "  delay_model : table_lookup;\n  time_unit : \"1ns\";\n  voltage_unit : \"1V\";\n  current_unit : \"1uA\";"
puts $lib "  capacitive_load_unit (1,pf);\n  pulling_resistance_unit : \"1kohm\";\n  leakage_power_unit : \"1pW\";"
puts $lib "  nom_process : 1.0;\n  nom_temperature : 125.0;\n  nom_voltage : 1.08;"
set widths {}
foreach {name bits direction clock} $ports {
    if {$bits > 1} { lappend widths $bits }
}
foreach bits [lsort -unique -integer $widths] {
    puts $lib "  type (bus_$bits) { base_type : array; data_type : bit; bit_width : $bits; bit_from : [expr {$bits - 1}]; bit_to : 0; downto : true; }"
}
puts $lib "  cell (rxe_cluster) {\n    area : [format %.1f [expr {$width * $height}]];\n    is_macro_cell : true;\n    dont_touch : true;\n    dont_use : true;"
foreach {name bits direction clock} $ports {
    if {$bits > 1} {
        puts $lib "    bus ($name) \{\n      bus_type : bus_$bits;"
    } else {
        puts $lib "    pin ($name) \{"
    }
    puts $lib "      direction : $direction;"
    if {$name in {clk ring_clk}} { puts $lib "      clock : true;" }
    if {$direction eq "input"} { puts $lib "      capacitance : 0.005;" }
    if {$clock ne "none"} {
        set related [dict get {clk clk ring_clk ring_clk wake ring_clk scan_out clk} $clock]
        set budget [dict get $inside $clock]
        if {$direction eq "input"} {
            foreach {kind value} [list setup_rising $budget hold_rising 0.0] {
                puts $lib "      timing () \{\n        related_pin : \"$related\";\n        timing_type : $kind;"
                puts $lib "        [scalar rise_constraint $value]\n        [scalar fall_constraint $value]\n      \}"
            }
        } else {
            puts $lib "      timing () \{\n        related_pin : \"$related\";\n        timing_type : rising_edge;"
            puts $lib "        [scalar cell_rise $budget]\n        [scalar cell_fall $budget]"
            puts $lib "        [scalar rise_transition 0.2]\n        [scalar fall_transition 0.2]\n      \}"
        }
    }
    puts $lib "    \}"
}
puts $lib "  }\n}"
close $lib
