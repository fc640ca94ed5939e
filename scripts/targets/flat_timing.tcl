source [file join [file dirname [info script]] flat_design.tcl]

# SCENES
# Every mode at the slow and the fast corner
set modes {func scan_shift mbist}
set corners {slow fast}
set folder $::env(SDC_DIR)

# The port budgets count from the registers' mean clock arrival once the tree is built,
# which the constraints give only when they are read as after the tree.
set ::clock_tree_built 1
read_sdc [file join $folder func.sdc]
foreach mode $modes {
  read_sdc -mode $mode [file join $folder $mode.sdc]
}
foreach mode $modes {
  foreach corner $corners {
    set name [string toupper $corner]
    define_scene ${mode}_$corner -mode $mode -liberty [concat $::env(CELL_LIB_$name) $::env(SRAM_LIBS_$name)]
  }
}
set_propagated_clock [all_clocks]

# SLACK
file mkdir $::env(REPORTS)
set failures 0
foreach mode $modes {
  foreach corner $corners {
    set scene ${mode}_$corner
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    foreach {kind slack} [list setup $setup hold $hold] {
      set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
      if {$verdict eq "FAIL"} {
        incr failures
      }
      puts [format "target: flat %s slack %s %.3f ns, limit 0 ns: %s" $kind $scene $slack $verdict]
    }
    report_checks -path_delay max -scene $scene -group_path_count 10 -digits 3 > [file join $::env(REPORTS) ${scene}_setup.rpt]
    report_checks -path_delay min -scene $scene -group_path_count 10 -digits 3 > [file join $::env(REPORTS) ${scene}_hold.rpt]
  }
}
if {$failures > 0} {
  exit 1
}
