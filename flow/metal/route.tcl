# SCRATCH DATABASE
# The start from its DEF, since nets are made special here, which the database from the
# routed stage does not take. Nothing of this session is saved but the wiring of the nets
# it routes.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_lef $::env(CLUSTER_LEF)
read_def $::env(START_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# REWIRING
proc metal_disconnect {inst pin} {
  [[$::block findInst $inst] findITerm $pin] disconnect
}
proc metal_connect {inst pin net} {
  [[$::block findInst $inst] findITerm $pin] connect [$::block findNet $net]
}
proc metal_net {name} {
  odb::dbNet_create $::block $name
}
source $::env(METAL_REWIRE)

set fresh {}
set branches {}
set held [dict create]
set held_clear [dict create]
set table [open $::env(METAL_ROUTES)]
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    fresh { lappend fresh [lindex $fields 1] }
    branch { lappend branches [lrange $fields 1 end] }
    held {
      dict lappend held [lindex $fields 1] [lindex $fields 2]
      if {![lindex $fields 3]} {
        dict lappend held_clear [lindex $fields 1] [lindex $fields 2]
      }
    }
  }
}
close $table

# HELD SHAPES
# A held net's wiring as special shapes, with odd sizes grown by one grid step, since special
# wires are written as paths about their centre lines.
proc add_shape {swire layer x1 y1 x2 y2} {
  if {($x2 - $x1) % 2} { incr x2 5 }
  if {($y2 - $y1) % 2} { incr y2 5 }
  odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
}

proc hold_wire {net {holder ""}} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  if {$holder eq ""} {
    set holder $net
  }
  set swire [odb::dbSWire_create $holder ROUTED]
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set count 0
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        error "metal: a block via on [$net getName]"
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [$shape getBox]
      add_shape $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    incr count
  }
  if {$holder eq $net} {
    odb::dbWire_destroy $wire
  }
  return $count
}

# Items of the held wiring as the plan wrote them: LAYER ( X Y ) ( X Y ), LAYER ( X Y ) VIA
# or LAYER ( X Y ) RECT ( DX1 DY1 DX2 DY2 ), each with its half width on wires.
proc hold_items {net items} {
  set swire [odb::dbSWire_create $net ROUTED]
  foreach item $items {
    set words [regsub -all {[()]} $item ""]
    set layer [$::tech findLayer [lindex $words 0]]
    lassign [lrange $words 1 2] x y
    if {[lindex $words 3] eq "RECT"} {
      lassign [lrange $words 4 7] dx1 dy1 dx2 dy2
      add_shape $swire $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]
    } elseif {[llength $words] == 4} {
      odb::dbSBox_create $swire [$::tech findVia [lindex $words 3]] $x $y NONE
    } else {
      lassign [lrange $words 3 4] x2 y2
      set half [expr {[$layer getWidth] / 2}]
      add_shape $swire $layer [expr {min($x, $x2) - $half}] [expr {min($y, $y2) - $half}] \
        [expr {max($x, $x2) + $half}] [expr {max($y, $y2) + $half}]
    }
  }
}

foreach name [concat $fresh [dict keys $held]] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach name [dict keys $held] {
  set net [$block findNet $name]
  $net setSpecial
  hold_items [odb::dbNet_create $block metal_hold_$name] [dict get $held $name]
  [$block findNet metal_hold_$name] setSpecial
}
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $fresh [$net getName]] >= 0} continue
  $net setSpecial
  incr shapes [hold_wire $net]
}
puts "metal: [llength $fresh] nets to route whole, [dict size $held] held, $shapes shapes of the other nets held"

# NEW WIRING
# Only the rerouted nets are regular, so the router sees every other wire as fixed.
# Router violations that touch a routed net, less those between a held net's pins and its own
# held wiring, which are one net in the final layout.
proc route_pass {name nets} {
  set_routing_layers -signal $::env(METAL_LAYERS)
  global_route -verbose
  lassign [split $::env(METAL_LAYERS) -] bottom top
  set report $::env(RESULTS)/reports/${name}_drc.rpt
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1 -output_drc $report
  set violations 0
  set text [expr {[file exists $report] ? [read [open $report]] : ""}]
  foreach block [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    set sources [regexp -all -inline {net:(\S+)} [lindex [split $block \n] 1]]
    set names [lmap {match net} $sources { string map {\\ ""} $net }]
    set owners [lsort -unique [lmap net $names { regsub {^metal_(hold|branch)_} $net "" }]]
    if {[llength $owners] == 1 && [llength $names] > 1} continue
    if {[llength [lmap net $names { expr {$net in $nets ? $net : [continue]} }]]} {
      incr violations
    }
  }
  puts "metal: $name: $violations router violations on the routed nets"
  return $violations
}
file mkdir $::env(RESULTS)/reports
set whole_violations [route_pass 11_route_whole [lmap name $fresh { string map {\\ ""} $name }]]

# BRANCHES
# A held net gets its new pin by a branch to a wire of each piece of its held wiring, routed
# as a net of the pin and those wires, which stand in as block pins. The rest of the held
# wiring stays fixed metal, so that other wires keep clear of it.
foreach name $fresh {
  set holder [odb::dbNet_create $block metal_hold_$name]
  $holder setSpecial
  hold_wire [$block findNet $name] $holder
  [$block findNet $name] setSpecial
}
set anchors {}
foreach branch $branches {
  lassign $branch name inst pin
  set holder [$block findNet metal_hold_$name]
  foreach swire [$holder getSWires] {
    odb::dbSWire_destroy $swire
  }
  hold_items $holder [dict get $held_clear $name]
  set net [odb::dbNet_create $block metal_branch_$name]
  set iterm [[$block findInst $inst] findITerm $pin]
  $iterm disconnect
  $iterm connect $net
  set number 0
  foreach anchor [lrange $branch 3 end] {
    lassign $anchor layer x1 y1 x2 y2
    set bterm [odb::dbBTerm_create $net metal_anchor_${name}_$number]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
    lappend anchors $bterm
    incr number
  }
}
set branch_nets [lmap branch $branches { string map {\\ ""} metal_branch_[lindex $branch 0] }]
set branch_violations [route_pass 11_route_branch $branch_nets]
if {$whole_violations || $branch_violations} {
  error "metal: the router left violations on the routed nets"
}
foreach bterm $anchors {
  odb::dbBTerm_destroy $bterm
}

# The scratch nets' special wiring is left out of the DEF
foreach net [$block getNets] {
  if {[$net getName] in {VDD VSS}} continue
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
write_def $::env(METAL_SCRATCH)
