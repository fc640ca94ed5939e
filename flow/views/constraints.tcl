source $::env(FLOW_DIR)/common/libraries.tcl

# The constraints are read as sign-off reads them, after the parasitics and with the tree
# built, and written out whole, so that the file needs neither the sign-off helper nor the
# shared file of each level.
read_corner_liberty slow
if {[info exists ::env(VIEW_BLOCK_LIB)]} {
  read_liberty $::env(VIEW_BLOCK_LIB)
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc -digits 4 $::env(VIEW_SDC_OUT)
