# Repair settings of the router's own for the 140 MHz grade's top. The top has twice its
# cell area free, and its long wires across the strip and the column need strong drivers,
# which the default trade of area against slack stops short of.
set_opt_config -area_per_period 20
