source $::env(FLOW_DIR)/common/libraries.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/top/config.tcl
source $::env(FLOW_DIR)/top/regions.tcl

read_corner_liberty slow
read_liberty $::env(CLUSTER_LIB)
read_db $::env(INPUT_ODB)
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/top/scenes.tcl
read_repair_settings
source $::env(LAYER_RC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat {sg13g2_sighold sg13g2_antennanp sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlygate*} $repair_dont_use]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# Block chain 2k+j runs through chain j of cluster k. The top's own flops are shared out
# over the eight chains from west to east, so that each group lies above the cluster whose
# chain it continues. Each group is threaded in behind that cluster's scan output, so the
# cluster's scan inputs stay on the scan input ports as in the RTL, and the equivalence
# check finds the cluster's inputs unchanged.
set clusters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp $cluster_number_pattern [$inst getName] -> number]} {
    dict set clusters $number $inst
  }
}
set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($block_chains)))}]
set lengths {}
for {set chain 0} {$chain < $block_chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set members [lsort -integer -index 2 -decreasing $members]
  set cluster [dict get $clusters [expr {$chain / 2}]]
  set previous [output_net $block $cluster "scan_out\[[expr {$chain % 2}]\]"]
  foreach flop $members {
    set inst [lindex $flop 0]
    set term [$inst findITerm SCD]
    $term disconnect
    $term connect $previous
    set previous [output_net $block $inst Q]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  if {$old ne "NULL"} {
    # A net left behind with the port's name reads as the port's own net in the DEF, where
    # sign-off then finds two drivers on it.
    if {[$old getName] eq [$port getName]} {
      $old rename "[$cluster getName]_scan_out_[expr {$chain % 2}]"
    }
    remove_tie $old
  }
  lappend lengths [llength $members]
}
puts "scan: top flops per block chain [join $lengths {, }]"

# SPARE CELLS
if {[info exists spare_strip_islands]} {
  source $::env(FLOW_DIR)/common/spares.tcl
  set die [$block getDieArea]
  set cluster_right 0
  set cluster_top 0
  dict for {number cluster} $clusters {
    set cluster_right [expr {max($cluster_right, [[$cluster getBBox] xMax])}]
    set cluster_top [expr {max($cluster_top, [[$cluster getBBox] yMax])}]
  }
  # The keep-out is the one hard blockage; the channels' soft blockages reach the strip.
  set keepout_top 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set keepout_top [expr {max($keepout_top, [[$blockage getBBox] yMax])}]
    }
  }
  set spots {}
  for {set island 0} {$island < $spare_strip_islands} {incr island} {
    lappend spots [list [expr {($island + 0.5) * $cluster_right / $spare_strip_islands / $dbu}] \
      [expr {($cluster_top + [$die yMax]) / 2.0 / $dbu}]]
  }
  for {set island 0} {$island < $spare_column_islands} {incr island} {
    lappend spots [list [expr {($cluster_right + [$die xMax]) / 2.0 / $dbu}] \
      [expr {($keepout_top + ($island + 0.5) * ([$die yMax] - $keepout_top) / $spare_column_islands) / $dbu}]]
  }
  place_spare_islands $block $spots $spare_mix $spare_fanout
}

# REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs

# Inputs under case analysis in some mode (test_mode, scan_en) get no buffer from
# buffer_ports, so each input that still meets logic directly gets one here.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
      || [llength [get_clocks -quiet [$bterm getName]]] > 0} {
    continue
  }
  set buffered 1
  foreach term [$net getITerms] {
    if {![string match sg13g2_buf_* [[[$term getInst] getMaster] getName]] || [llength [$net getITerms]] > 1} {
      set buffered 0
    }
  }
  if {!$buffered} {
    # Kept from later repair, whose setup moves can take such a buffer out again.
    set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer \
      -buffer_name [$bterm getName]_input -net_name [$bterm getName]_input]
    set_dont_touch $buffer
    puts "place: buffer on input [$bterm getName]"
  }
}
# At the 140 MHz grade repair took the buffer off m_axis_tready and then drove its 300 fF
# from a hold delay cell. Every port net is held there, so that each port keeps its buffer.
if {$hold_port_nets} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [get_clocks -quiet [$bterm getName]]] == 0} {
      $net setDoNotTouch 1
    }
  }
}
repair_design -case_ports
adopt_region_cells $block
detailed_placement

estimate_parasitics -placement
repair_timing -setup
adopt_region_cells $block
detailed_placement
check_placement -verbose
if {[info exists spare_strip_islands]} {
  report_spare_islands $block
}

# TIMING
set reports $::env(RESULTS)/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {fanout slew cap} -digits 3 \
  > $reports/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]

# UTILIZATION
set cell_area 0.0
set row_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
puts [format "place: WNS %.3f ns, TNS %.3f ns at the slow corner" $wns $tns]
puts [format "place: %d instances, cell area %.0f um2, %.1f%% of the rows" \
  [llength [$block getInsts]] $cell_area [expr {100.0 * $cell_area / $row_area}]]

save_stage 4_place
write_verilog $::env(RESULTS)/4_place.v
