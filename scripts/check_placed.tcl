source [file join [file dirname [info script]] .. flow common libraries.tcl]

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "check_placed: FAIL $message"
}

# PLACED DESIGN
read_corner_liberty slow
read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS THAT MATCH NOTHING
# Each object query of the constraints is counted, and one that returns nothing
# without -quiet is a constraint that names no object of the placed design.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query guarded_$query
  proc $query {args} [string map [list QUERY $query] {
    set result [guarded_QUERY {*}$args]
    if {[llength $result] == 0 && [lsearch -exact $args -quiet] < 0} {
      fail "constraint matches nothing: QUERY $args"
    }
    return $result
  }]
}
foreach sdc $::env(CHECK_SDCS) {
  puts "check_placed: reading $sdc"
  read_sdc $sdc
}
foreach query $queries {
  rename $query {}
  rename guarded_$query $query
}

# UNCONSTRAINED ENDPOINTS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
# A spare flop of a metal-change island has its clock tied low and counts apart.
proc tied_spare_clock {pin} {
  if {![regexp {^(spare_\S+)/CLK$} $pin -> name]} {
    return 0
  }
  set net [[[ord::get_db_block] findInst $name] findITerm CLK]
  set net [$net getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match sg13g2_tie* [[[$term getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set spare_clocks 0
set unclocked_warning ""
set findings {}
foreach line [split $setup_report "\n"] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[tied_spare_clock $line]} {
    incr spare_clocks
  } elseif {[regexp {There are (\d+) unclocked register/latch pins} $line -> count]} {
    set unclocked_warning [list $count $line]
  } else {
    lappend findings $line
  }
}
if {$unclocked_warning ne "" && [lindex $unclocked_warning 0] != $spare_clocks} {
  lappend findings [lindex $unclocked_warning 1]
}
foreach line $findings {
  fail "check_setup: $line"
}
puts "check_placed: $spare_clocks spare flops with a tied clock"

# MACROS
set die [$block getDieArea]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  set origin [$inst getOrigin]
  if {[lindex $origin 0] % $grid != 0 || [lindex $origin 1] % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "[expr {$unconnected - 10}] more unconnected supply pins"
}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    if {[catch {check_power_grid -net [$net getName]} message] || $message == 0} {
      fail "check_power_grid on [$net getName]: $message"
    }
  }
}

# VERDICT
if {[llength $failures] > 0} {
  puts "check_placed: [llength $failures] failures in $::env(INPUT_ODB)"
  exit 1
}
puts "check_placed: PASS $::env(INPUT_ODB) ([llength $macros] macros, constraints [join $::env(CHECK_SDCS) {, }])"
