read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_lef $::env(CLUSTER_LEF)
read_def $::env(PICTURE_DEF)

# Supply straps hide the cells at this scale, so they are drawn only where asked.
set options {}
if {!$::env(PICTURE_POWER)} {
  set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
}
set width 1400
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width {*}$options $::env(PICTURE_PNG)
