source $::env(FLOW_DIR)/common/libraries.tcl

# FLAT DESIGN
# The top's netlist with the cluster's netlist under each cluster instance, so that every
# path across a boundary is timed through both levels' cells and wires.
read_libraries slow
read_corner_liberty fast
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(CLUSTER_NETLIST)
link_design -hier rxe_top

# PARASITICS
read_spef $::env(TOP_SPEF)
set channel [open $::env(TOP_NETLIST)]
set clusters [lsort [lmap {whole name} [regexp -all -inline {\mrxe_cluster\s+(\S+)\s*\(} [read $channel]] {set name}]]
close $channel
if {[llength $clusters] != 4} {
  error "expected four cluster instances, found [llength $clusters]"
}
foreach cluster $clusters {
  read_spef -path $cluster $::env(CLUSTER_SPEF)
}
