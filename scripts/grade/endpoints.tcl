# Every failing endpoint of one routed database in one mode and one corner, one session
# each (several corners in one session mix their clock latencies).
# Environment: ENDPOINTS_ODB, ENDPOINTS_SPEF, ENDPOINTS_SDC (the mode's SDC), ENDPOINTS_CORNER
# (slow or fast), ENDPOINTS_OUT (TSV written), ENDPOINTS_EXTRA_LIBS (optional Liberty of
# hardened blocks at that corner), ENDPOINTS_MARGIN (optional: list ends below this slack).
# Columns: check, slack (ns), startpoint, endpoint, clock of the start, clock of the end.
source $::env(FLOW_DIR)/common/libraries.tcl

set corner $::env(ENDPOINTS_CORNER)
read_corner_liberty $corner
if {[info exists ::env(ENDPOINTS_EXTRA_LIBS)] && $::env(ENDPOINTS_EXTRA_LIBS) ne ""} {
  foreach lib $::env(ENDPOINTS_EXTRA_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(ENDPOINTS_ODB)
set ::clock_tree_built 1
read_sdc $::env(ENDPOINTS_SDC)
read_spef $::env(ENDPOINTS_SPEF)
set margin 0.0
if {[info exists ::env(ENDPOINTS_MARGIN)]} {
  set margin $::env(ENDPOINTS_MARGIN)
}

set out [open $::env(ENDPOINTS_OUT) w]
set total 0
foreach {check kind} {setup max hold min} {
  set count 0
  foreach path [find_timing_paths -path_delay $kind -slack_max $margin -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set from [get_property $path startpoint_clock]
    set to [get_property $path endpoint_clock]
    puts $out [format "%s\t%.4f\t%s\t%s\t%s\t%s" $check [get_property $path slack] $start $end \
      [expr {$from eq "" ? "-" : [get_name $from]}] [expr {$to eq "" ? "-" : [get_name $to]}]]
    incr count
  }
  puts "endpoints: $check [format %.3f [worst_slack -$kind]] ns worst, $count ends below $margin ns"
  incr total $count
}
close $out
puts "endpoints: written $::env(ENDPOINTS_OUT) ($total rows)"
