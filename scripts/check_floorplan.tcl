source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/cluster/config.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc verdict {ok message} {
  if {$ok} {
    puts "check: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set grid [[ord::get_db_tech] getManufacturingGrid]
set blocked {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  verdict [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin]
                 && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}] "$name lies inside the die"
  verdict [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] "$name is on the manufacturing grid"
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed"
  set halo [expr {round($macro_halo * $dbu)}]
  lappend blocked [list [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}] $name]
}
foreach first $blocked {
  foreach second $blocked {
    if {[lindex $first 4] >= [lindex $second 4]} {
      continue
    }
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    set overlap [expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}]
    verdict [expr {!$overlap}] "[lindex $first 4] and [lindex $second 4] keep their halos apart"
  }
}

# TABLE MACROS FACE THE SPINE
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set tables 0
set table_bottom [$die yMax]
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $table_sram} {
    set table_bottom [expr {min($table_bottom, [[$inst getBBox] yMin])}]
  }
}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $table_sram} {
    continue
  }
  incr tables
  set box [$inst getBBox]
  set west [expr {[$box xMax] <= $middle_x}]
  set wanted [expr {$west ? "R90" : $east_orientation}]
  set side [expr {$west ? "west" : "east"}]
  verdict [expr {[$inst getOrient] eq $wanted}] "[$inst getName] in the $side column is $wanted (is [$inst getOrient])"
  if {[regexp $lane_pattern [$inst getName] -> lane]} {
    set upper [expr {[$box yMin] > $table_bottom}]
    verdict [expr {$upper == ($lane < 2)}] "lane $lane is in the [expr {$lane < 2 ? {upper} : {lower}}] half"
    verdict [expr {$west == ($lane % 2 == 0)}] "lane $lane is in the [expr {$lane % 2 == 0 ? {west} : {east}}] column"
  }
}
verdict [expr {$tables == 4}] "four table macros placed ($tables)"

# UTILIZATION
# Standard-cell area over the core less macros and their halos.
set core_area [expr {double([$core dx]) * [$core dy]}]
set blocked_area 0.0
foreach box $blocked {
  lassign $box x0 y0 x1 y1
  set blocked_area [expr {$blocked_area + double($x1 - $x0) * ($y1 - $y0)}]
}
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $cell_area / ($core_area - $blocked_area)}]
verdict [expr {$unplaced == 0}] "every cell is placed ($unplaced unplaced)"
set stage placement
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "final"} {
  set stage "the final database"
  set utilization_least $final_utilization_least
  set utilization_most $final_utilization_most
}
verdict [expr {$utilization >= $utilization_least && $utilization <= $utilization_most}] \
  [format "utilization %.1f%% lies within %.0f%% to %.0f%% at %s" $utilization $utilization_least $utilization_most $stage]
puts [format "check: die %.2f x %.2f um, core less macros and halos %.0f um2, cell area %.0f um2" \
  [um [$die dx]] [um [$die dy]] [expr {($core_area - $blocked_area) / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}]]

# PINS
set off_north {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMax] != [$die yMax]} {
    lappend off_north [$bterm getName]
  }
}
verdict [expr {[llength $off_north] == 0}] "every signal pin is on the north edge ([llength $off_north] elsewhere: [lrange $off_north 0 4])"

# LAYERS
set top_signal [lindex [split $signal_layers -] 1]
set top_clock [lindex [split $clock_layers -] 1]
verdict [expr {$top_signal eq "Metal5" && $top_clock eq "Metal5"}] "signals and clocks route up to Metal5 ($signal_layers, $clock_layers)"
set tech [ord::get_db_tech]
set limit [[$tech findLayer Metal5] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
      if {(!$supply && $level > $limit) || ($supply && [[$box getTechLayer] getName] ne "TopMetal1")} {
        lappend high [$bterm getName]
      }
    }
  }
}
verdict [expr {[llength $high] == 0}] "signal pins at or below Metal5, supply pins on TopMetal1 ([lsort -unique $high])"
foreach net {VDD VSS} {
  set found [$block findNet $net]
  verdict [expr {$found ne "NULL" && [llength [$found getBTerms]] > 0}] "$net has supply pins"
}

# SCAN CHAINS
# Output net of a buffer, delay cell or inverter, which repair puts on chains and on the
# enable tree.
proc buffer_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
    set net [[$inst findITerm X] getNet]
  } elseif {[string match sg13g2_inv_* $master]} {
    set net [[$inst findITerm Y] getNet]
  } else {
    return {}
  }
  return [expr {$net eq "NULL" ? {} : $net}]
}

# Scan inputs and ports found from a net, through the buffers that repair put on it.
proc scan_successors {net} {
  set flops {}
  set ports {}
  set pending [list $net]
  set visited [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[dict exists $visited $current]} {
      continue
    }
    dict set visited $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach term [$current getITerms] {
      set inst [$term getInst]
      set pin [[$term getMTerm] getName]
      if {$pin eq "SCD" && [is_scan_flop $inst]} {
        lappend flops $inst
      } elseif {[buffer_output $inst] ne {}} {
        lappend pending [buffer_output $inst]
      }
    }
  }
  return [list $flops $ports]
}

# A spare flop of a metal-change island is tied off, drives nothing and stays off the chains.
set flops {}
set plain {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && [string match spare_* [$inst getName]] && [[$inst findITerm Q] getNet] eq "NULL"} {
    incr spare_flops
  } elseif {[is_scan_flop $inst]} {
    dict set flops [$inst getName] 0
  } elseif {[scan_twin [[$inst getMaster] getName]] ne {}} {
    lappend plain [$inst getName]
  }
}
verdict [expr {[llength $plain] == 0}] "every flop is a scan flop ([llength $plain] are not)"
puts "check: $spare_flops spare flops left off the chains"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set end [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || $end eq "NULL"} {
    verdict 0 "chain $chain has both ports"
    continue
  }
  set net [$port getNet]
  set length 0
  set last {}
  set broken 0
  set reaches 0
  while {$net ne "NULL"} {
    lassign [scan_successors $net] next ports
    if {[lsearch -exact $ports [$end getName]] >= 0} {
      set reaches [expr {[llength $next] == 0}]
      break
    }
    if {[llength $next] != 1 || [dict get $flops [[lindex $next 0] getName]]} {
      set broken 1
      break
    }
    set last [lindex $next 0]
    dict set flops [$last getName] 1
    incr length
    set net [[$last findITerm Q] getNet]
  }
  verdict [expr {!$broken && $reaches && $length > 0}] "chain $chain runs from scan_in\[$chain\] through $length flops to scan_out\[$chain\]"
  if {$last ne {}} {
    verdict [expr {![string match $synchronizer_pattern [$last getName]]}] "chain $chain does not end on a synchronizer ([$last getName])"
  }
}
set missing 0
dict for {name seen} $flops {
  if {!$seen} {
    incr missing
  }
}
verdict [expr {$missing == 0}] "every scan flop is on a chain ($missing are not)"

# SCAN ENABLE TREE
# Every scan enable pin is reached from the port through buffers, none of which drives
# more loads than the library's fanout limit. Clock gates take their test enable from
# scan_en too, so that shift clocks every bank while capture follows each gate's enable.
set gates 0
foreach inst [$block getInsts] {
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    incr gates
  }
}
set pending [list [[$block findBTerm scan_en] getNet]]
set reached 0
set gates_reached 0
set buffers 0
set widest 0
set visited [dict create]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $visited $net]} {
    continue
  }
  dict set visited $net 1
  set loads 0
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    incr loads
    set inst [$term getInst]
    set output [buffer_output $inst]
    if {$output ne {}} {
      incr buffers
      lappend pending $output
    } elseif {[[$term getMTerm] getName] eq "SCE" && [dict exists $flops [$inst getName]]} {
      incr reached
    } elseif {[[$term getMTerm] getName] eq "SCE" && [string match *lgcp* [[$inst getMaster] getName]]} {
      incr gates_reached
    }
  }
  set widest [expr {max($widest, $loads)}]
}
verdict [expr {$reached == [dict size $flops] && $widest <= $scan_enable_fanout}] \
  "scan_en reaches $reached of [dict size $flops] scan flops through $buffers buffers, at most $widest loads a net"
verdict [expr {$gates_reached == $gates}] "scan_en reaches the test enable of $gates_reached of $gates clock gates"

if {$failures == 0} {
  puts "PASS: floorplan and scan targets hold"
} else {
  puts "FAIL: $failures floorplan or scan targets missed"
}
