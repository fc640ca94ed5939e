read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set plan [open $::env(METAL_PLAN) w]

# REGISTERS
# DISPATCH_ENABLE bits by name, and the inverter of the pass register's output, whose net
# carries the pass low-active to the clear.
set flops [lmap name [lsort [lmap inst [$block getInsts] {
  expr {[string match {u_ring_head.dispatch_enable_q*} [$inst getName]] ? [$inst getName] : [continue]}
}]] { $block findInst $name }]
if {[llength $flops] != 4} {
  error "metal: [llength $flops] DISPATCH_ENABLE registers found, 4 expected"
}
set pass_flop [lindex [lmap inst [$block getInsts] {
  expr {[string match {u_bist_sequencer.pass_q*} [$inst getName]] ? $inst : [continue]}
}] 0]
set pass_net [[$pass_flop findITerm Q] getNet]
set pass_low ""
foreach iterm [$pass_net getITerms] {
  if {[string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
    set pass_low [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$pass_low eq ""} {
  error "metal: no inverter on [$pass_net getName]"
}
puts $plan "pass\t[$pass_net getName]\t[$pass_low getName]"

# SPARES
# Spare cells by master, with the island from their names
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> island]} {
    dict lappend spares [[$inst getMaster] getName] $inst
  }
}
foreach master [lsort [dict keys $spares]] {
  puts "metal: [llength [dict get $spares $master]] spares of $master"
}

# Each bit takes the nearest free spare of each kind to its register, ties broken by name
set taken [dict create]
proc nearest {master at} {
  upvar spares spares taken taken
  set best ""
  foreach inst [dict get $spares $master] {
    if {[dict exists $taken [$inst getName]]} continue
    lassign [center $inst] x y
    set distance [expr {abs($x - [lindex $at 0]) + abs($y - [lindex $at 1])}]
    set key [list $distance [$inst getName]]
    if {$best eq "" || [lindex $key 0] < [lindex $best 0]
        || ([lindex $key 0] == [lindex $best 0] && [string compare [lindex $key 1] [lindex $best 1]] < 0)} {
      set best [list $distance [$inst getName] $inst]
    }
  }
  if {$best eq ""} {
    error "metal: no free spare of $master"
  }
  dict set taken [lindex $best 1] 1
  return $best
}

set bit 0
foreach flop $flops {
  set at [center $flop]
  set d_net [[$flop findITerm D] getNet]
  set q_net [[$flop findITerm Q] getNet]
  lassign [nearest sg13g2_mux2_1 $at] mux_distance mux_name
  lassign [nearest sg13g2_inv_2 $at] inv_distance inv_name
  puts $plan "bit\t$bit\t[$flop getName]\t[$d_net getName]\t[$q_net getName]\t$mux_name\t$inv_name"
  puts "metal: bit $bit [$flop getName]: mux $mux_name at [expr {$mux_distance / 1000.0}] um, inverter $inv_name at [expr {$inv_distance / 1000.0}] um"
  # loads of the register: scan path and functional inputs
  foreach iterm [$q_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set kind [expr {[$iterm getMTerm] ne "" && [[$iterm getMTerm] getName] eq "SCD" ? "scan" : "load"}]
    puts $plan "q\t$bit\t$kind\t[[$iterm getInst] getName]\t[[$iterm getMTerm] getName]"
  }
  incr bit
}

# TIES
# Every input that the change takes, with the tie net that holds it now
foreach {master pins} {sg13g2_mux2_1 {S A0} sg13g2_inv_2 {A}} {
  foreach name [lsort [dict keys $taken]] {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne $master} continue
    foreach pin $pins {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || ![string match spare_*_tielo_*_net [$net getName]]} {
        error "metal: $name/$pin is not on a tie net"
      }
      puts $plan "tie\t$name\t$pin\t[$net getName]"
    }
  }
}
close $plan

# PIN SHAPES
# Every pin of the nets that change, and of the spares taken, in die coordinates
set shapes [open $::env(METAL_PINS) w]
set nets [dict create]
foreach line [split [string trim [read [open $::env(METAL_PLAN)]]] \n] {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    pass { dict set nets [lindex $fields 2] 1 }
    bit { dict set nets [lindex $fields 3] 1; dict set nets [lindex $fields 4] 1 }
    tie { dict set nets [lindex $fields 3] 1 }
  }
}
set iterms {}
foreach name [dict keys $nets] {
  lappend iterms {*}[[$block findNet $name] getITerms]
}
foreach name [dict keys $taken] {
  lappend iterms {*}[[$block findInst $name] getITerms]
}
foreach iterm $iterms {
  set inst [$iterm getInst]
  set transform [$inst getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      puts $shapes "[$inst getName]\t[[$iterm getMTerm] getName]\t[$layer getName]\t[$rect xMin]\t[$rect yMin]\t[$rect xMax]\t[$rect yMax]"
    }
  }
}
close $shapes
puts "metal: plan in $::env(METAL_PLAN), [llength $iterms] pins in $::env(METAL_PINS)"
