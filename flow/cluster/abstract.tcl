source $::env(FLOW_DIR)/common/libraries.tcl

# The view is written without port drivers, because a driver's delay would be counted into
# every arc of the model. It comes from the routed database, so the tree's latency and the
# extracted wires are in its arcs.
set ::timing_view 1
set ::clock_tree_built 1
load_stage $::env(CORNER) $::env(INPUT_ODB)
read_spef $::env(INPUT_SPEF)

write_timing_model -library_name rxe_cluster_$::env(CORNER) $::env(ABSTRACT_LIB)
if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
