# Copy of a routed cluster whose capture flops hang on their table's A_CLK net again, as
# without the delayed branch.
read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set clock_nets {}
foreach inst [$block getInsts] {
  if {[regexp {lane\W*([0-3])\W*\.u_lane\.u_table\.u_macro$} [$inst getName] -> lane]} {
    dict set clock_nets $lane [[$inst findITerm A_CLK] getNet]
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {lane\W*([0-3])\W*\.u_lane\.entry_q} [$inst getName] -> lane]} {
    continue
  }
  set pin [$inst findITerm CLK]
  $pin disconnect
  $pin connect [dict get $clock_nets $lane]
  incr moved
}
puts "case: $moved capture flops moved onto their table's clock net"
if {$moved != 256} {
  error "case: 256 capture flops expected"
}
write_db $::env(BAD_ODB)
