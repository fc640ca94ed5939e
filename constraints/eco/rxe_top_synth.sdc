source [file join [file dirname [info script]] func.sdc]

# ECO SYNTHESIS
# The ECO's cones go into free sites of a routed die, spread wider than placement would set
# them. Their synthesis keeps 4 ns of the core period in hand, so that its adders are built
# for delay, not area.
set_clock_uncertainty -setup 4.0 [get_clocks clk]
