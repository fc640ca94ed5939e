source $::env(FLOW_DIR)/common/libraries.tcl

# Parasitics of a placed level, for the timing targets until its extracted SPEF exists
read_corner_liberty typ
read_db $::env(CHECK_ODB)
source $::env(LAYER_RC)
estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
