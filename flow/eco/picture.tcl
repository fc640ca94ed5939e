read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_lef $::env(CLUSTER_LEF)
read_def $::env(PICTURE_DEF)

# New cells in one highlight group and spares in another, over the layout without supplies
foreach pattern {eco_* u_ring_head.segment_* u_ring_head.verdict_* u_ring_head.u_segment_gate* \
    u_ring_head.u_verdict_gate* u_ring_head.u_bridge.packet_data_q* u_ring_head.u_bridge.holding_data_q*} {
  select -type Inst -name $pattern -highlight 0
}
select -type Inst -name spare_* -highlight 1
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Misc/Regions false}]
save_image -width 1400 {*}$options $::env(PICTURE_PNG)
if {[info exists ::env(PICTURE_AREA)]} {
  save_image -width 1400 -area $::env(PICTURE_AREA) {*}$options $::env(PICTURE_ZOOM_PNG)
}
