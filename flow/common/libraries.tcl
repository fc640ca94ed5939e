proc read_libraries {corner} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
  }
  read_corner_liberty $corner
}

set ::liberty_read {}

proc read_corner_liberty {corner} {
  set name [string toupper $corner]
  foreach lib [concat $::env(CELL_LIB_$name) $::env(SRAM_LIBS_$name)] {
    if {[lsearch -exact $::liberty_read $lib] < 0} {
      read_liberty $lib
      lappend ::liberty_read $lib
    }
  }
}

proc load_stage {corner odb} {
  read_corner_liberty $corner
  read_db $odb
  read_sdc $::env(SDC)
  source $::env(LAYER_RC)
}

proc save_stage {name} {
  write_db $::env(RESULTS)/$name.odb
  write_def $::env(RESULTS)/$name.def
}

# SCENES
# One scene for each mode and corner, so that repair and reports see every mode's case
# analysis at once. The stage's own SDC (the main mode) must already be read, since the
# first mode named replaces the default one.
proc read_scenes {modes corners} {
  foreach corner $corners {
    read_corner_liberty $corner
    set name [string toupper $corner]
    set ::scene_libraries($corner) [concat $::env(CELL_LIB_$name) $::env(SRAM_LIBS_$name)]
  }
  set folder [file dirname $::env(SDC)]
  foreach mode $modes {
    read_sdc -mode $mode [file join $folder $mode.sdc]
  }
  foreach mode $modes {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty $::scene_libraries($corner)
    }
  }
  source $::env(LAYER_RC)
}

# Worst and total slack of every scene, one line each.
proc report_scenes {stage modes corners} {
  foreach mode $modes {
    foreach corner $corners {
      set scene ${mode}_$corner
      puts [format "%s: %-16s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %9.3f" $stage $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
  }
}

# CUT RESISTANCE FOR EXTRACTION
# The platform's estimate settings give every via 2 ohms, a tenth of the kit's technology
# LEF, and they stay in the database. Extraction then reads clock trees with many vias too
# fast, which showed as up to 0.18 ns more hold slack than sign-off on skewed scan paths.
# Each cut layer gets the LEF's resistance back before any extraction.
proc set_kit_cut_resistance {} {
  set tech [ord::get_db_tech]
  set layer ""
  set cut 0
  set lef [open $::env(TECH_LEF)]
  while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      [$tech findLayer $layer] setResistance $ohms
      set cut 0
    }
  }
  close $lef
}

# ROUTING FAULTS AFTER REPAIR
# The routed repair reroutes what it changes by itself and can leave a fault there: in the
# derivative's cluster a via stayed on Metal1, under the layer's minimum area, where a
# resized cell's pin had stood. A layout with any fault in the router's own check is routed
# once more, which mends such wiring and leaves a clean one as it is.
proc route_faults_again {report bottom_layer top_layer} {
  drt::check_drc -output_file $report
  set channel [open $report]
  set faults [regexp -all {violation type:} [read $channel]]
  close $channel
  puts "route: $faults faults in the router's check after repair"
  if {$faults == 0} {
    return
  }
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  drt::check_drc -output_file $report
  set channel [open $report]
  set faults [regexp -all {violation type:} [read $channel]]
  close $channel
  puts "route: $faults faults in the router's check after routing again"
}
