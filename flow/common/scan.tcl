# SCAN TWINS
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

proc scan_twin {master_name} {
  if {[dict exists $::scan_twins $master_name]} {
    return [dict get $::scan_twins $master_name]
  }
  return {}
}

proc is_scan_flop {inst} {
  return [expr {[lsearch -exact [dict values $::scan_twins] [[$inst getMaster] getName]] >= 0}]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $term connect $net
  }
  return $net
}

# SWAP
# Each flop is made again as its scan twin under the same name, with the same nets, and
# its scan enable on scan_en. The scan input is tied to the flop's own output until the
# chains are stitched, so that no input floats.
proc scan_swap_flops {block scan_en_port} {
  set db [ord::get_db]
  set enable [port_net $block [get_full_name $scan_en_port]]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq {}} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {[$term getNet] ne "NULL" && $type ne "POWER" && $type ne "GROUND"} {
        dict set nets [[$term getMTerm] getName] [$term getNet]
      }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $enable
    [$scan findITerm SCD] connect [output_net $block $scan Q]
    incr count
  }
  puts "scan: $count flops swapped for their scan twins"
  return $count
}

# STITCH
# Flops are split by x into two halves of equal count, one chain each. A chain runs down
# the west side of its half and back up the east side, band by band, so that it starts and
# ends near the north edge where its ports are.
proc scan_stitch {block chains band_height avoid_last {first_off_ring 0}} {
  set dbu [$block getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -real -index 1 $flops]
  set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]
  set band [expr {round($band_height * $dbu)}]
  set lengths {}

  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    if {$members eq {}} {
      continue
    }
    set split [lindex $members [expr {[llength $members] / 2}] 1]
    set down {}
    set up {}
    foreach flop $members {
      lassign $flop inst x y
      set row [expr {$y / $band}]
      if {$x < $split} {
        lappend down [list $inst $x $row]
      } else {
        lappend up [list $inst $x $row]
      }
    }
    set order {}
    foreach flop [serpentine $down -decreasing] {
      lappend order [lindex $flop 0]
    }
    foreach flop [serpentine $up -increasing] {
      lappend order [lindex $flop 0]
    }

    # A synchronizer's first stage must not drive the scan output port, nor a flop of the
    # ring clock, which would make the port a crossing in the functional modes.
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [ends_chain_badly [lindex $order $last] $avoid_last]} {
      incr last -1
    }
    if {$last < [llength $order] - 1} {
      set moved [lindex $order $last]
      set order [lreplace $order $last $last]
      lappend order $moved
    }

    # Where asked, the scan input port must not feed a flop of the ring clock first either,
    # since the level above drives it from a flop of its own clock.
    if {$first_off_ring} {
      set first 0
      while {$first < [llength $order] - 1 && [on_ring_clock [lindex $order $first]]} {
        incr first
      }
      if {$first > 0} {
        set moved [lindex $order $first]
        set order [linsert [lreplace $order $first $first] 0 $moved]
      }
    }

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $order {
      set term [$inst findITerm SCD]
      $term disconnect
      $term connect $previous
      set previous [output_net $block $inst Q]
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    $out disconnect
    if {$old ne "NULL"} {
      remove_tie $old
    }
    $out connect $previous
    lappend lengths [llength $order]
  }
  puts "scan: chains of [join $lengths { and }] flops"
  return $lengths
}

proc ends_chain_badly {inst avoid_last} {
  if {[string match $avoid_last [$inst getName]]} {
    return 1
  }
  return [on_ring_clock $inst]
}

proc on_ring_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && [string match *clock_mux* [[$term getInst] getName]]} {
        return 1
      }
    }
  }
  return 0
}

proc serpentine {flops direction} {
  set rows [lsort -integer -unique $direction [lmap flop $flops {lindex $flop 2}]]
  set order {}
  set forward 1
  foreach row $rows {
    set members [lsearch -all -inline -index 2 -integer $flops $row]
    if {$forward} {
      lappend order {*}[lsort -real -index 1 -increasing $members]
    } else {
      lappend order {*}[lsort -real -index 1 -decreasing $members]
    }
    set forward [expr {!$forward}]
  }
  return $order
}

# The RTL drives the scan outputs with 0, through a tie cell and sometimes a buffer. Once a
# port is taken off that net, the cells that drive only it are removed, so that no dead net
# keeps the port's name.
proc remove_tie {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set next "NULL"
    if {$driver ne {}} {
      set master [[$driver getMaster] getName]
      if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master]} {
        return
      }
      if {[string match sg13g2_buf_* $master]} {
        set next [[$driver findITerm A] getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}
