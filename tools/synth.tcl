# LIBRARIES
set_thread_count $::env(THREADS)
read_liberty $::env(CELL_LIB_SLOW)
foreach lib $::env(SRAM_LIBS_SLOW) {
  read_liberty $lib
}
# A hardened partition's views, for the level above it.
if {[info exists ::env(SYNTH_EXTRA_LIBS)]} {
  foreach lib $::env(SYNTH_EXTRA_LIBS) {
    read_liberty $lib
  }
}
read_lef -tech $::env(TECH_LEF)
read_lef -library [concat $::env(CELL_LEF) $::env(SRAM_LEFS)]
if {[info exists ::env(SYNTH_EXTRA_LEFS)]} {
  read_lef -library $::env(SYNTH_EXTRA_LEFS)
}

# Scan flops are put in after the floorplan, so synthesis must not use them as a mux and flop.
set_dont_use {sg13g2_sighold sg13g2_sdf* sg13g2_antennanp sg13g2_dlygate*}

# DESIGN
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set params {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach assignment $::env(SYNTH_PARAMETERS) {
    lappend params -parameter $assignment
  }
}
read_rtl -top $::env(DESIGN_TOP) {*}$params {*}$::env(RTL_FILES)
link_design $::env(DESIGN_TOP)
# A product's constraints source the release's own from the folder beside them, which
# synthesis may read only when SYNTH_SDC_SHARED names it. The 140 MHz grade and the 64-state
# derivative were synthesized without it: their read stopped at that line (SDC-002) and they
# were built for area. They keep that netlist, so only the low-power build sets it.
set sdc_dirs [list -read_dir $::env(SIGNOFF_SDC_DIR)]
if {[info exists ::env(SYNTH_SDC_SHARED)]} {
  lappend sdc_dirs -read_dir $::env(SYNTH_SDC_SHARED)
}
read_sdc {*}$sdc_dirs $::env(SYNTH_SDC)

# SYNTHESIS
set results $::env(SYNTH_RESULTS)
file delete -force $results/stages
synthesize -stages $results/stages
report_results > $results/synth_results.rpt
report_cell_usage > $results/synth_cells.rpt
report_checks -path_count 20 > $results/synth_paths.rpt
write_register_record $results/synth_registers.tsv
write_netlist $::env(SYNTH_NETLIST)

# CELL COUNT
# Logic cells leave out buffers, tie cells and macros, which placement changes or adds.
set report [open $results/synth_cells.rpt]
set counts [dict create all 0 logic 0 registers 0 buffers 0 macros 0]
foreach line [split [read $report] "\n"] {
  if {![regexp {^\s+(\d+)\s+[\d.]+\s+((?:sg13g2|RM)_\S+)$} $line -> number cell]} {
    continue
  }
  dict incr counts all $number
  if {[string match RM_* $cell]} {
    dict incr counts macros $number
  } elseif {[regexp {^sg13g2_(buf_|tie)} $cell]} {
    dict incr counts buffers $number
  } else {
    dict incr counts logic $number
    if {[regexp {^sg13g2_(s?df|dl)} $cell]} {
      dict incr counts registers $number
    }
  }
}
close $report
set summary [open $results/synth_count.txt w]
puts $summary [format "synthesis: %d cells, %d logic cells without buffers and ties (%d registers), %d buffers and ties, %d macros" \
  [dict get $counts all] [dict get $counts logic] [dict get $counts registers] [dict get $counts buffers] [dict get $counts macros]]
close $summary
