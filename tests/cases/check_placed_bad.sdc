# Deliberately bad constraints for the placed-design check: the ring clock is left out,
# so ring registers are unconstrained, and one delay names a port that does not exist.
create_clock -name clk -period 8.333 [get_ports clk]
set_input_delay 1.0 -clock clk [get_ports no_such_port]
