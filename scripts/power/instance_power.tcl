source $::env(FLOW_DIR)/common/libraries.tcl

read_corner_liberty typ
foreach lib $::env(POWER_EXTRA_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)

# NO CLOCKS
# The timer gives a defined clock its full rate on every pin of its tree, whatever the
# activity says, so a gated cluster would count as running. No SDC is read, and each clock
# net takes the rate seen in simulation like any other net.

# PARASITICS
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "extracted ([file tail $::env(POWER_SPEF)])"
} else {
  source $::env(LAYER_RC)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

proc net_pattern {name} {
  return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

# Activity of a table, written as duty and transitions a nanosecond at the driver of each
# named net. Nets that the netlist lacks keep the activity that the timer propagates.
proc apply_activity {path} {
  set channel [open $path]
  set activity [dict create]
  while {[gets $channel line] >= 0} {
    if {![string match #* $line]} {
      lassign [split $line \t] name duty density
      dict set activity $name [list $duty $density]
    }
  }
  close $channel

  set found 0
  set missing 0
  dict for {name values} $activity {
    lassign $values duty density
    set port [get_ports -quiet [net_pattern $name]]
    if {[llength $port] == 1 && [get_property $port direction] eq "input"} {
      set_power_activity -input_ports $port -density $density -duty $duty
      incr found
      continue
    }
    set net [get_nets -quiet [net_pattern $name]]
    set drivers [expr {[llength $net] == 1 ? [get_pins -quiet -of_objects $net -filter "direction == output"] : {}}]
    if {[llength $drivers] == 0} {
      incr missing
      continue
    }
    foreach pin $drivers {
      set_power_activity -pins $pin -density $density -duty $duty
    }
    incr found
  }

  # Outputs of registers, macros and kit cells whose nets repair renamed, found by the
  # instance's own name: a register by the RTL signal before the synthesis suffix, the
  # others by instance and pin.
  set by_instance 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set base [string map {\\ {}} [$inst getName]]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {![$term isOutputSignal] || $net eq "NULL" || [dict exists $activity [string map {\\ {}} [$net getName]]]} {
        continue
      }
      set pin [[$term getMTerm] getName]
      set keys [list $base.$pin]
      if {[$master isSequential] && $pin in {Q}} {
        lappend keys [regsub {\$_.*$} $base {}]
      }
      foreach key $keys {
        if {[dict exists $activity $key]} {
          lassign [dict get $activity $key] duty density
          set_power_activity -pins [get_pins [net_pattern [$inst getName]]/$pin] -density $density -duty $duty
          incr by_instance
          break
        }
      }
    }
  }
  return [list $found $missing $by_instance]
}

# Group rows of the power report: internal, switching, leakage and total, in watts.
proc power_groups {path} {
  set channel [open $path]
  set groups [dict create]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
      dict set groups $group [list $internal $switching $leakage $total]
    }
  }
  close $channel
  return $groups
}

# ONE REPORT FOR EACH INSTANCE
file mkdir $::env(POWER_REPORTS)
foreach {instance table} $::env(POWER_ACTIVITY) {
  lassign [apply_activity $table] found missing by_instance
  set report [file join $::env(POWER_REPORTS) $instance.rpt]
  report_power -digits 5 > $report
  report_power -highest_power_instances 15 >> $report
  report_activity_annotation >> $report
  set groups [power_groups $report]
  if {![dict exists $groups Total]} {
    error "no power totals in $report"
  }
  set total [lindex [dict get $groups Total] 3]
  set macro [expr {[dict exists $groups Macro] ? [lindex [dict get $groups Macro] 3] : 0.0}]
  set cells [expr {$total - $macro}]
  puts [format "power: %s cells %.6e sram %.6e total %.6e nets %d of %d outputs by instance %d parasitics %s" \
    $instance $cells $macro $total $found [expr {$found + $missing}] $by_instance $parasitics]
}
