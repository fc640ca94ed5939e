read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Power straps hide the cells at this scale, so they are drawn only where asked.
gui::set_display_controls "Nets/Power" visible [expr {$::env(PICTURE_POWER) ? true : false}]
gui::set_display_controls "Nets/Ground" visible [expr {$::env(PICTURE_POWER) ? true : false}]
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width 900 $::env(PICTURE_PNG)
