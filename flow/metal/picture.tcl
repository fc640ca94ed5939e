read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_lef $::env(CLUSTER_LEF)
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# The window of the change as routed, then the same window with only the changed nets and
# the cells on them: the DISPATCH_ENABLE registers, the spares taken and the loads.
set options [list -display_option [list "Instances/Physical/Fill cell" false] -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Misc/Regions false}]
save_image -width 1400 -area $::env(PICTURE_AREA) {*}$options $::env(PICTURE_ZOOM_PNG)

set changed [dict create]
set table [open $::env(METAL_ROUTES)]
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] in {fresh held branch}} {
    dict set changed [lindex $fields 1] 1
  }
}
close $table
set cells [dict create]
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]]} {
    foreach iterm [$net getITerms] {
      dict set cells [[$iterm getInst] getName] 1
    }
  } elseif {[$net getWire] ne "NULL" && ![$net isSpecial]} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $cells [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
puts "picture: [dict size $changed] changed nets and [dict size $cells] cells on them drawn alone"
save_image -width 1400 -area $::env(PICTURE_AREA) {*}$options $::env(PICTURE_CHANGE_PNG)
