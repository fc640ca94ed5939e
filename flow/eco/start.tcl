source $::env(FLOW_DIR)/common/libraries.tcl
source $::env(FLOW_DIR)/top/scenes.tcl

load_top_stage slow $::env(INPUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLIST AND PLACES OF THE START
write_verilog $::env(ECO_START).v
set table [open $::env(ECO_START)_places.tsv w]
puts $table "instance\tmaster\tx_um\ty_um\twidth_um\theight_um\tstatus\tdont_touch"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $table [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%s\t%d" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}] \
    [$inst getPlacementStatus] [$inst isDoNotTouch]]
}
close $table

set table [open $::env(ECO_START)_ports.tsv w]
puts $table "port\tdirection\tx_um\ty_um"
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  puts $table [format "%s\t%s\t%.3f\t%.3f" [$bterm getName] [$bterm getIoType] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $table

set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "eco: start %s, die %.2f x %.2f um, core %.2f %.2f %.2f %.2f, %d instances" $::env(INPUT_ODB) \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}] [llength [$block getInsts]]]
