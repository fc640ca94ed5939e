source $::env(FLOW_DIR)/common/libraries.tcl
source $::env(FLOW_DIR)/cluster/config.tcl

load_stage slow $::env(INPUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# CLOCK TREE
# Built in the main mode alone, where test_mode selects ring_clk at the ring clock mux.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -max_skew $clock_max_skew

# CAPTURE LAG
# At the 140 MHz grade the table read borrows from the next cycle. Each lane's capture flops
# (entry_q) move off their leaf nets onto a branch of their own: delay stages from the
# table's A_CLK net, a root buffer, and one driver for every eight flops. Delay stages go in
# at the head of the branch until the lane's lag behind A_CLK at the slow corner reaches the
# target's lower end.
if {[info exists capture_lag]} {
  lassign $capture_lag lag_least lag_most
  set db [ord::get_db]
  set lag_cells {}
  set lag_nets {}
  proc lag_cell {block master name x y} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
  }
  proc lag_net {block name} {
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
  }
  for {set lane 0} {$lane < 4} {incr lane} {
    set macro [get_cells -hierarchical "*lane?${lane}?.u_lane.u_table.u_macro"]
    set macro_iterm [$block findITerm "[get_full_name $macro]/A_CLK"]
    set macro_net [$macro_iterm getNet]
    set flops [lsort -command {apply {{a b} {
      lassign [$a getLocation] ax ay; lassign [$b getLocation] bx by
      expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
    }}} [lmap cell [get_cells -hierarchical "*lane?${lane}?.u_lane.entry_q*"] {$block findInst [get_full_name $cell]}]]
    set sum_x 0.0; set sum_y 0.0
    foreach flop $flops {
      lassign [$flop getLocation] x y
      set sum_x [expr {$sum_x + $x}]; set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $flops]}]
    set centre_y [expr {$sum_y / [llength $flops]}]

    # Root of the branch and a driver for each group of flops, near the flops
    set root_net [lag_net $block capture_lag_${lane}_clock_root]
    set root [lag_cell $block $capture_lag_root capture_lag_${lane}_root $centre_x $centre_y]
    [$root findITerm X] connect $root_net
    lappend lag_cells [$root getName]
    lappend lag_nets [$root_net getName]
    set groups [expr {([llength $flops] + $capture_lag_fanout - 1) / $capture_lag_fanout}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $flops [expr {$group * $capture_lag_fanout}] [expr {($group + 1) * $capture_lag_fanout - 1}]]
      set gx 0.0; set gy 0.0
      foreach flop $members {
        lassign [$flop getLocation] x y
        set gx [expr {$gx + $x}]; set gy [expr {$gy + $y}]
      }
      set driver [lag_cell $block $capture_lag_driver capture_lag_${lane}_driver_$group \
        [expr {$gx / [llength $members]}] [expr {$gy / [llength $members]}]]
      set net [lag_net $block capture_lag_${lane}_clock_group_$group]
      [$driver findITerm A] connect $root_net
      [$driver findITerm X] connect $net
      foreach flop $members {
        set clock_pin [$flop findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $net
      }
      lappend lag_cells [$driver getName]
      lappend lag_nets [$net getName]
    }

    # First delay stage from the table's clock net
    set head [lag_cell $block $capture_lag_cell capture_lag_${lane}_delay_0 $centre_x $centre_y]
    set head_net [lag_net $block capture_lag_${lane}_clock_delay_0]
    [$head findITerm A] connect $macro_net
    [$head findITerm X] connect $head_net
    [$root findITerm A] connect $head_net
    lappend lag_cells [$head getName]
    lappend lag_nets [$head_net getName]

    set macro_clock [get_pins "[get_full_name $macro]/A_CLK"]
    set flop_clocks [lmap flop $flops {get_pins "[$flop getName]/CLK"}]
    set stages 1
    while 1 {
      estimate_parasitics -placement
      set macro_arrival [get_property $macro_clock arrival_max_rise]
      set lag [expr {[tcl::mathfunc::min {*}[lmap pin $flop_clocks {get_property $pin arrival_max_rise}]] - $macro_arrival}]
      if {$lag >= $lag_least || $stages >= $capture_lag_stages} {
        break
      }
      set stage [insert_buffer -buffer_cell $capture_lag_cell -load_pins [get_pins "[$head getName]/A"] \
        -location [list [expr {$centre_x / 1000.0}] [expr {$centre_y / 1000.0}]] \
        -buffer_name capture_lag_${lane}_delay_$stages -net_name capture_lag_${lane}_clock_delay_$stages]
      set head [$block findInst [get_full_name $stage]]
      lappend lag_cells [$head getName]
      lappend lag_nets [[[$head findITerm X] getNet] getName]
      incr stages
    }
    puts [format "cts: lane %d capture lag %.3f ns at the slow corner, %d delay stages, %d flops in %d groups" \
      $lane $lag $stages [llength $flops] $groups]
    if {$lag < $lag_least || $lag > $lag_most} {
      error [format "cts: lane %d capture lag %.3f ns is outside %.2f to %.2f ns" $lane $lag $lag_least $lag_most]
    }
  }

  # Tree buffers left without a load, level by level
  set emptied 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]]} {
        continue
      }
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL" && [llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        incr emptied
        set found 1
      }
    }
  }
  set_dont_touch [get_cells $lag_cells]
  set_dont_touch [get_nets $lag_nets]
  puts "cts: [llength $lag_cells] capture lag cells, $emptied tree buffers left without a load removed"
}

# PORT BUDGETS AFTER THE TREE
# With the tree built the SDC counts port delays from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_scenes $timing_modes $timing_corners
estimate_parasitics -placement
report_scenes cts_before_repair $timing_modes $timing_corners

# REPAIR
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin

# PORT BUFFERS
# Repair moves loads onto input port nets and takes out port buffers, and inputs held by
# case analysis never got one. Each input gets a single buffer again, held by dont_touch
# on the port net so that later repairs keep it.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set restored 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}
      || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
    continue
  }
  set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  set first [[lindex $loads 0] getInst]
  set port_x [expr {[[$bterm getBBox] xCenter] / double($dbu)}]
  set port_y [expr {[[$bterm getBBox] yCenter] / double($dbu)}]
  lassign [$first getLocation] buffer_x buffer_y
  set reach [expr {abs($buffer_x / double($dbu) - $port_x) + abs($buffer_y / double($dbu) - $port_y)}]
  # Placement repair can leave a port's lone buffer a millimetre away, and a view's pin then
  # carries that wire as one lumped load, which flat timing of the top reads 80 ps apart.
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[$first getMaster] getName]]
      || $reach > $port_buffer_reach} {
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer -location [list $port_x $port_y]
    incr restored
  }
  set_dont_touch [get_nets [$net getName]]
}
puts "cts: $restored input port buffers restored"
detailed_placement
check_placement -verbose

# REPORTS
set reports $::env(RESULTS)/reports
file mkdir $reports
estimate_parasitics -placement
report_scenes cts $timing_modes $timing_corners
report_clock_skew > $reports/5_cts_skew.rpt
report_clock_latency > $reports/5_cts_latency.rpt
report_checks -path_delay max -group_path_count 20 -fields {fanout slew cap} -digits 3 > $reports/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.rpt

save_stage 5_cts
