read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_lef $::env(CLUSTER_LEF)
read_def $::env(PICTURE_DEF)

# The routed die around the change with every cell but fill, then the same window with the
# ECO's cells alone: new registers, their cones and clock leaves, taps, repair cells and spares.
set options [list -display_option [list "Instances/Physical/Fill cell" false] -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Regions false}]
save_image -width 1400 {*}$options $::env(PICTURE_PNG)
save_image -width 1400 -area $::env(PICTURE_AREA) {*}$options $::env(PICTURE_ZOOM_PNG)

set pattern {^(eco_|spare_|u_ring_head\.(segment|verdict)_|u_ring_head\.u_(segment|verdict)_gate|u_ring_head\.u_bridge\.(packet|holding)_data_q\\\[([4-9]|1[0-5])\\\])}
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp $pattern [$inst getName]]} {
    incr kept
  } else {
    odb::dbInst_destroy $inst
  }
}
puts "picture: $kept cells of the ECO drawn alone"
save_image -width 1400 -area $::env(PICTURE_AREA) {*}$options $::env(PICTURE_CHANGE_PNG)
