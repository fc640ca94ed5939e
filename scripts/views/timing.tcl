source $::env(FLOW_DIR)/common/libraries.tcl

# One mode at one corner in its own session, as sign-off times them. The method is flat
# (both levels' netlists and parasitics), views (the top's netlist with the cluster's
# Liberty) or cluster (the cluster alone, its paths between registers only).
set method $::env(CHECK_METHOD)

# No LEF is read: with LEF the linked design is built in the layout database, where the
# flat netlist loses its cluster instances as hierarchy.
read_corner_liberty $::env(CHECK_CORNER)

# DESIGN AND PARASITICS
switch $method {
  flat {
    read_verilog $::env(TOP_NETLIST)
    read_verilog $::env(CLUSTER_NETLIST)
    link_design -hier rxe_top
    read_spef $::env(TOP_SPEF)
    set clusters [lmap inst [get_cells * -filter "ref_name == rxe_cluster"] {get_full_name $inst}]
    foreach cluster $clusters {
      read_spef -path $cluster $::env(CLUSTER_SPEF)
    }
    set sdc $::env(TOP_SDC)
  }
  views {
    read_liberty $::env(CLUSTER_LIB)
    read_verilog $::env(TOP_NETLIST)
    link_design rxe_top
    read_spef $::env(TOP_SPEF)
    set clusters [lmap inst [get_cells * -filter "ref_name == rxe_cluster"] {get_full_name $inst}]
    set sdc $::env(TOP_SDC)
  }
  cluster {
    read_verilog $::env(CLUSTER_NETLIST)
    link_design rxe_cluster
    read_spef $::env(CLUSTER_SPEF)
    set clusters {}
    set sdc $::env(CLUSTER_SDC)
  }
  default {
    error "unknown method $method"
  }
}
if {$method ne "cluster" && [llength $clusters] != 4} {
  error "expected four cluster instances, found [llength $clusters]"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc

# Only paths between registers are compared. A port's budget counts from the mean clock
# arrival of the registers that the session sees, which differ between the flat design and
# the views, and the cluster alone leaves the paths across its ports to the top.
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]

# FIGURES
set output [open $::env(CHECK_OUT) w]
puts $output "worst\tsetup\t[worst_slack -max]"
puts $output "worst\thold\t[worst_slack -min]"

# Slack at each cluster pin, as the worst of every path that crosses it. An input is
# measured where the path ends behind the pin (the view's own check, or the loads inside
# the cluster), an output at the top's loads of its net, which are the same cells in both
# methods.
proc pin_slack {pins kind} {
  set worst INF
  foreach pin $pins {
    set slack [get_property $pin slack_$kind]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# In the flat design a cluster pin is hierarchical, and the path ends behind it are the
# loads of its net inside the cluster.
proc ends_behind {pins} {
  set ends {}
  foreach pin $pins {
    if {[get_property $pin is_hierarchical]} {
      set inside [get_nets [get_full_name [get_property $pin instance]]/[get_property $pin name]]
      lappend ends {*}[get_pins -of_objects $inside -filter "direction == input"]
    } else {
      lappend ends $pin
    }
  }
  return $ends
}

foreach cluster $clusters {
  foreach port [get_pins $cluster/*] {
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set ends [ends_behind [list $port]]
    } else {
      set ends [ends_behind [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]]
    }
    # clock pins
    if {[llength [concat {*}[lmap end $ends {get_property $end clocks}]]] > 0} {
      continue
    }
    puts $output "pin\t[get_full_name $port]\t$direction\t[llength $ends]\t[pin_slack $ends max]\t[pin_slack $ends min]"
  }
}
close $output
puts "timing: $method done"
