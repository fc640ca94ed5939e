# CLOCKS

# clk is the gated copy that the top's clock gate delivers. Inside the cluster it is simply the port.
# A speed grade sets core_clock_period before it sources this file; release 1.2 runs clk at 8.333 ns.
if {![info exists core_clock_period]} {
    set core_clock_period 8.333
}
if {$timing_mode eq "scan_shift"} {
    set core_period 40.0
} else {
    set core_period $core_clock_period
}
create_clock -name clk -period $core_period [get_ports clk]

# In shift the ring registers hang on clk through the ring clock mux, so ring_clk reaches nothing.
if {$timing_mode ne "scan_shift"} {
    create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE SELECTION

# test_mode moves the ring registers onto clk through the ring clock mux, so exactly one clock reaches the
# mux in each mode.
if {$timing_mode eq "scan_shift"} {
    set_case_analysis 1 [get_ports test_mode]
} else {
    set_case_analysis 0 [get_ports test_mode]
}

# scan_en is held off outside shift so that capture muxes time only their functional inputs. In shift it
# stays free, so the mode times both shift and capture paths at 40 ns.
if {$timing_mode ne "scan_shift"} {
    set_case_analysis 0 [get_ports scan_en]
}

# mbist_en hands the macro ports to the BIST controller. The mode is held on the output of the register
# that samples the pin, not on the port, so that the pin's own path is timed in func and mbist and the
# timing views carry its arc. It is free in shift, where it only feeds registers.
set mbist_sample [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_*df*" *mbist_en_q*] \
    -filter "direction == output"]
if {$timing_mode eq "func"} {
    set_case_analysis 0 $mbist_sample
}
if {$timing_mode eq "mbist"} {
    set_case_analysis 1 $mbist_sample
}

# RING CLOCK MUX

# The kit's mux has no condition on its data arcs, so the timer passes both clocks through the ring clock
# mux whatever test_mode holds. The arc of the clock that test_mode leaves out is disabled instead (A1
# carries clk, which test_mode selects). This must stay ahead of the first query that times the design,
# because the timer keeps the clock network that it found then.
set clock_muxes [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2*" *clock_mux*]
if {$timing_mode eq "scan_shift"} {
    set_disable_timing -from A0 -to X $clock_muxes
} else {
    set_disable_timing -from A1 -to X $clock_muxes
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS

# Timing views are written without port drivers, because a driver's delay would be counted into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# PORT BUDGETS

# Every port is registered on both sides of the boundary. A core port's path runs from a flop in the
# top, along at most 400 um of strip and pin wiring, to a flop behind the pin here. Its fixed parts come
# to about 1.2 ns at the slow corner (clock to output 0.45 ns, setup 0.15 ns, two repeated wires of
# 0.3 ns), so half the period is given to either side, which leaves each about 3.9 ns after uncertainty.
# The ring instead runs from one cluster's output flop straight to the next cluster's input flop, across
# a channel, so the cluster keeps 30% of the ring period on each side and 40% is left to the wire.
# scan_out goes from the last flop of a chain straight to a port of the top, so the cluster keeps only
# a quarter of the period there.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set core_budget [expr {0.5 * $core_period}]
set ring_budget 28.0
set scan_out_budget [expr {0.75 * $core_period}]

if {$timing_mode eq "scan_shift"} {
    set shift_inputs [get_ports * -filter "direction == input && name !~ ring_in_* && name != clk"]
    set shift_outputs [get_ports * -filter "direction == output && name !~ ring_out_* && name !~ scan_out*"]
    set_input_delay {*}$outside -max $core_budget $shift_inputs
    set_input_delay {*}$outside -min 0.0 $shift_inputs
    set_output_delay {*}$outside -max $core_budget $shift_outputs
    set_output_delay {*}$outside -min 0.0 $shift_outputs
    set_output_delay {*}$outside -max $scan_out_budget [get_ports scan_out*]
    set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
    set_input_delay {*}$outside -max $ring_budget [get_ports ring_in_*]
    set_input_delay {*}$outside -min 0.0 [get_ports ring_in_*]
    set_output_delay {*}$outside -max $ring_budget [get_ports ring_out_*]
    set_output_delay {*}$outside -min 0.0 [get_ports ring_out_*]
} else {
    # core side
    set core_inputs [get_ports {rst_n disp_* test_mode scan_en scan_in[*] mbist_en}]
    set core_outputs [get_ports {cred_* vrd_* busy mbist_done mbist_fail}]
    set_input_delay {*}$outside -max $core_budget $core_inputs
    set_input_delay {*}$outside -min 0.0 $core_inputs
    set_output_delay {*}$outside -max $core_budget $core_outputs
    set_output_delay {*}$outside -min 0.0 $core_outputs
    set_output_delay {*}$outside -max $scan_out_budget [get_ports scan_out*]
    set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

    # ring side
    set ring_outside [at_mean_arrival ring_clk]
    set ring_inputs [get_ports {ring_rst_n ring_in_* node_id[*]}]
    set ring_outputs [get_ports ring_out_*]
    set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
    set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
    set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
    set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

    # wake is synchronized into clk in the top, which bounds the whole crossing to one core period. The
    # cluster keeps half of that, so its output delay leaves only half a core period of the ring period.
    set wake_budget [expr {40.0 - 0.5 * $core_period}]
    set_output_delay {*}$ring_outside -max $wake_budget [get_ports wake]
    set_output_delay {*}$ring_outside -min 0.0 [get_ports wake]

    # CLOCK CROSSINGS

    # clk and ring_clk are asynchronous. Every path between them in the ring node enters a two-flop
    # synchronizer, or carries command and read data that are held stable until a synchronized request or
    # acknowledge qualifies them. Each is bounded to one core period so that the bits of a word arrive
    # together, and its hold check is dropped.
    set crossing_bound $core_clock_period
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
}
