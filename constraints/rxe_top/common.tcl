# CLOCKS

# A speed grade sets core_clock_period before it sources this file; release 1.2 runs clk at 8.333 ns.
if {![info exists core_clock_period]} {
    set core_clock_period 8.333
}
if {$timing_mode eq "scan_shift"} {
    set core_period 40.0
} else {
    set core_period $core_clock_period
}
set ring_period 40.0

create_clock -name clk -period $core_period [get_ports clk]

# In shift the top's ring registers hang on clk through the ring clock mux, but the cluster's timing view is
# written in func, where its ring ports belong to ring_clk. ring_clk is therefore declared in shift as well,
# in phase with clk, so that those ports stay timed as one 40 ns domain with the top's ring registers.
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE SELECTION

# test_mode opens every cluster clock gate through its test enable and moves the ring registers onto clk
# through the ring clock mux, so exactly one clock reaches the mux in each mode.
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

# mbist_en selects between functional traffic and the BIST sequencer. The mode is held on the output of
# the sequencer's request register, which samples the pin, so that the pin's own path is timed in func and
# mbist. It is free in shift, where it only feeds registers.
set mbist_sample [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_*df*" \
    *bist_sequencer*request_q*] -filter "direction == output"]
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

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports m_axis_* -filter "direction == output"]

# PORT DELAYS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set test_inputs [get_ports {test_mode scan_en scan_in[*] mbist_en}]
set test_outputs [get_ports {scan_out[*] mbist_done mbist_fail}]
set test_budget [expr {0.4 * $core_period}]

# The layout flow may hold the verdict outputs to a hold margin of its own, since timing
# across both levels counts port budgets from a mean arrival that the clusters' registers
# share. Sign-off reads this file without it.
set verdict_hold 0.0
if {[info exists ::flow_output_hold_margin]} {
    set verdict_hold [expr {-$::flow_output_hold_margin}]
}

if {$timing_mode eq "scan_shift"} {
    set_input_delay {*}$outside -max $test_budget [all_inputs -no_clocks]
    set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
    set_output_delay {*}$outside -max $test_budget [all_outputs]
    set_output_delay {*}$outside -min 0.0 [all_outputs]
    set_output_delay {*}$outside -min $verdict_hold [get_ports m_axis_* -filter "direction == output"]
} else {
    # ingress, west
    set ingress_inputs [get_ports {s0_axis_* s1_axis_*} -filter "direction == input"]
    set ingress_outputs [get_ports {s0_axis_tready s1_axis_tready}]
    set_input_delay {*}$outside -max 3.75 $ingress_inputs
    set_input_delay {*}$outside -min 0.0 $ingress_inputs
    set_output_delay {*}$outside -max 3.75 $ingress_outputs
    set_output_delay {*}$outside -min 0.0 $ingress_outputs

    # verdict, east
    set verdict_inputs [get_ports m_axis_tready]
    set verdict_outputs [get_ports m_axis_* -filter "direction == output"]
    set_input_delay {*}$outside -max 4.2 $verdict_inputs
    set_input_delay {*}$outside -min 0.0 $verdict_inputs
    set_output_delay {*}$outside -max 4.2 $verdict_outputs
    set_output_delay {*}$outside -min $verdict_hold $verdict_outputs

    # ring, south
    set ring_outside [at_mean_arrival ring_clk]
    set_input_delay {*}$ring_outside -max 16.0 [get_ports ring_in_*]
    set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_in_*]
    set_output_delay {*}$ring_outside -max 16.0 [get_ports ring_out_*]
    set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out_*]

    # test, north
    set_input_delay {*}$outside -max $test_budget $test_inputs
    set_input_delay {*}$outside -min 0.0 $test_inputs
    set_output_delay {*}$outside -max $test_budget $test_outputs
    set_output_delay {*}$outside -min 0.0 $test_outputs

    # CLOCK CROSSINGS

    # clk and ring_clk are asynchronous. Every path between them enters a two-flop synchronizer, or carries
    # data that is held stable until a synchronized request or acknowledge qualifies it. Each is bounded
    # to one core period so that the bits of a word arrive together, and its hold check is dropped.
    set crossing_bound $core_clock_period
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

    # RESETS

    # rst_n and ring_rst_n are asserted asynchronously and reach only the reset pins of their two-flop
    # synchronizers. They are bounded like the crossings and keep no hold or removal check.
    set reset_inputs [get_ports {rst_n ring_rst_n}]
    set_input_delay {*}$outside 0.0 [get_ports rst_n]
    set_input_delay {*}$ring_outside 0.0 [get_ports ring_rst_n]
    set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
    set_false_path -hold -from $reset_inputs
}
