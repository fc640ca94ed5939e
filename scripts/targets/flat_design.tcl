source $::env(FLOW_DIR)/common/libraries.tcl

# FLAT DESIGN
# The top's netlist with the cluster's netlist under each cluster instance, so that every
# path across a boundary is timed through both levels' cells and wires. A session times
# one corner, with that corner's libraries alone.
set corner $::env(CORNER)
read_libraries $corner
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(CLUSTER_NETLIST)
link_design -hier rxe_top

# PARASITICS
read_spef $::env(TOP_SPEF)
set channel [open $::env(TOP_NETLIST)]
set clusters [lsort [lmap {whole name} [regexp -all -inline {\mrxe_cluster\s+(\S+)\s*\(} [read $channel]] {set name}]]
close $channel
if {[llength $clusters] != 4} {
  error "expected four cluster instances, found [llength $clusters]"
}
foreach cluster $clusters {
  read_spef -path $cluster $::env(CLUSTER_SPEF)
}

# Every net of the top and of each cluster copy must carry its extracted wire. A copy that
# its SPEF missed is timed on pin loads alone, and its hold into the table macros then reads
# up to 0.9 ns short. Clock nets are known only once the constraints are read.
set failures 0

proc check_parasitics {} {
  foreach level [concat top $::clusters] {
    set pattern [expr {$level eq "top" ? "*" : "$level/*"}]
    set nets [get_nets -quiet $pattern]
    set bare [dict create]
    foreach net $nets {
      if {[get_property $net wire_capacitance] <= 0} {
        dict set bare [get_full_name $net] 1
      }
    }
    set clock_nets [lsort -unique [lmap pin [get_pins -quiet $pattern/* -filter "is_clock == true"] {
      get_full_name [get_nets -of_objects $pin]
    }]]
    set bare_clock 0
    foreach net $clock_nets {
      if {[dict exists $bare $net]} {
        incr bare_clock
      }
    }
    set missing [dict size $bare]
    puts [format "parasitics: %-10s %6d of %6d nets with wires, %4d of %4d clock nets" $level \
      [expr {[llength $nets] - $missing}] [llength $nets] [expr {[llength $clock_nets] - $bare_clock}] [llength $clock_nets]]
    set ok [expr {[llength $nets] > 0 && $missing == 0}]
    if {!$ok} {
      incr ::failures
    }
    puts [format "target: flat parasitics %s %s, nets without wires %d (clock nets among them %d), limit 0: %s" $level $::corner \
      $missing $bare_clock [expr {$ok ? "PASS" : "FAIL"}]]
    foreach net [lrange [dict keys $bare] 0 4] {
      puts "parasitics: no wire on $net"
    }
  }
}
