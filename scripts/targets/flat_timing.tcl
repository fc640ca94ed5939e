source [file join [file dirname [info script]] flat_design.tcl]

# CONSTRAINTS
# One mode and one corner a session. Parasitics read before define_scene stay with the first
# scene alone, so a session of every mode and corner timed all scenes but func_slow
# without wires.
set mode $::env(MODE)
set scene ${mode}_$corner
set ::clock_tree_built 1
read_sdc [file join $::env(SDC_DIR) $mode.sdc]
set_propagated_clock [all_clocks]
check_parasitics

# REGISTER CLOCKS
# Each register of either level must be reached by exactly one clock, so that the ring clock
# muxes of all five copies are cut as the mode's case analysis selects. A spare register that
# an ECO placed for later metal fixes has its clock tied off and no output connected, and is
# counted apart.
proc spare_register {pin} {
  foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
    if {[llength [get_nets -quiet -of_objects $output]] > 0} {
      return 0
    }
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}

foreach level [concat top $clusters] {
  set pattern [expr {$level eq "top" ? "*/*" : "$level/*/*"}]
  set unclocked 0
  set mixed 0
  set spares 0
  foreach pin [get_pins -quiet $pattern -filter "is_register_clock == true"] {
    set count [llength [get_property $pin clocks]]
    if {$count == 0} {
      if {[spare_register $pin]} {
        incr spares
      } elseif {[incr unclocked] <= 5} {
        puts "clock: [get_full_name $pin] has none"
      }
    } elseif {$count > 1 && [incr mixed] <= 5} {
      puts "clock: [get_full_name $pin] has [lmap clock [get_property $pin clocks] {get_name $clock}]"
    }
  }
  if {$spares > 0} {
    puts "clock: $level has $spares spare registers with a tied clock and no output"
  }
  set ok [expr {$unclocked == 0 && $mixed == 0}]
  if {!$ok} {
    incr failures
  }
  puts [format "target: flat register clocks %s %s, without a clock %d and with several %d, limit 0: %s" \
    $level $scene $unclocked $mixed [expr {$ok ? "PASS" : "FAIL"}]]
}

# SLACK
file mkdir $::env(REPORTS)
foreach {kind side} {setup max hold min} {
  set slack [worst_slack -$side]
  set ok [expr {[string is double -strict $slack] && abs($slack) < 1e6 && $slack >= 0}]
  if {!$ok} {
    incr failures
  }
  puts [format "target: flat %s slack %s %.3f ns, limit 0 ns: %s" $kind $scene $slack [expr {$ok ? "PASS" : "FAIL"}]]
  report_checks -path_delay $side -group_path_count 10 -sort_by_slack -digits 3 -fields {slew cap} \
    > [file join $::env(REPORTS) ${scene}_$kind.rpt]
}

# RING REGISTERS IN SHIFT
# test_mode moves the ring registers of the top and of every cluster onto clk through their
# ring clock muxes. The cluster's timing view names its ring pins by ring_clk, so these paths
# are timed here, clk to clk, through every ring pin of every copy. The ring runs from the
# top's head stage through the clusters in order to the top's tail stage, the ring reset
# comes from the top, and each cluster's wake is synchronized in the top.
if {$mode eq "scan_shift"} {
  set first [lindex $clusters 0]
  set last [lindex $clusters end]
  set groups [dict create]
  dict set groups "top to cluster ring inputs" \
    [get_pins [concat $first/ring_in_* [lmap cluster $clusters {string cat $cluster/ring_rst_n}]]]
  dict set groups "cluster ring outputs to top" \
    [get_pins [concat $last/ring_out_* [lmap cluster $clusters {string cat $cluster/wake}]]]
  dict set groups "cluster to cluster" \
    [get_pins [lmap cluster [lrange $clusters 0 end-1] {string cat $cluster/ring_out_*}]]

  dict for {group pins} $groups {
    set untimed 0
    set wrong_clock 0
    set worst [dict create max {} min {}]
    foreach pin $pins {
      foreach side {max min} {
        set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends] == 0} {
          incr untimed
          puts "ring: [get_full_name $pin] has no $side path"
          continue
        }
        foreach end $ends {
          set launch [get_property $end startpoint_clock]
          set capture [get_property $end endpoint_clock]
          set launch [expr {$launch eq "NULL" || $launch eq "" ? "none" : [get_name $launch]}]
          set capture [expr {$capture eq "NULL" || $capture eq "" ? "none" : [get_name $capture]}]
          if {$launch ne "clk" || $capture ne "clk"} {
            incr wrong_clock
            puts "ring: [get_full_name $pin] $side path from $launch to $capture"
          }
          set slack [get_property $end slack]
          set held [dict get $worst $side]
          if {$held eq "" || $slack < [lindex $held 0]} {
            dict set worst $side [list $slack $launch $capture [get_full_name [get_property $end startpoint]] \
              [get_full_name [get_property $end endpoint]]]
          }
        }
      }
    }
    set figures {}
    foreach {kind side} {setup max hold min} {
      set held [dict get $worst $side]
      if {$held eq ""} {
        lappend figures "$kind none"
        continue
      }
      lassign $held slack launch capture start end
      puts [format "ring: %s, worst %s %.3f ns from %s (%s) to %s (%s)" $group $kind $slack $start $launch $end $capture]
      lappend figures [format "%s %.3f ns %s to %s" $kind $slack $launch $capture]
    }
    set ok [expr {[llength $pins] > 0 && $untimed == 0 && $wrong_clock == 0}]
    foreach side {max min} {
      set held [dict get $worst $side]
      if {$held eq "" || [lindex $held 0] < 0} {
        set ok 0
      }
    }
    if {!$ok} {
      incr failures
    }
    puts [format "target: flat ring paths %s %s, %d pins, %d checks untimed, %d paths not clk to clk, %s, limit clk to clk and 0 ns: %s" \
      $group $corner [llength $pins] $untimed $wrong_clock [join $figures {, }] [expr {$ok ? "PASS" : "FAIL"}]]
  }
}

if {$failures > 0} {
  exit 1
}
