# SCENES
# One scene for each mode and corner, with the kit's cells and SRAMs and the cluster's view
# of that corner, so that repair and reports see every mode's case analysis at once. The
# main mode's SDC must already be read.
proc read_top_scenes {modes corners} {
  foreach corner $corners {
    set name [string toupper $corner]
    set libraries [concat $::env(CELL_LIB_$name) $::env(SRAM_LIBS_$name) $::env(CLUSTER_LIB_$name)]
    foreach library $libraries {
      if {[lsearch -exact $::top_liberty_read $library] < 0} {
        read_liberty $library
        lappend ::top_liberty_read $library
      }
    }
    set scene_libraries($corner) $libraries
  }
  set folder [file dirname $::env(SDC)]
  foreach mode $modes {
    read_sdc -mode $mode [file join $folder $mode.sdc]
  }
  foreach mode $modes {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty $scene_libraries($corner)
    }
  }
  source $::env(LAYER_RC)
}

# Repair settings that a speed grade gives, once the design is loaded
proc read_repair_settings {} {
  if {[info exists ::env(REPAIR_SETTINGS)]} {
    source $::env(REPAIR_SETTINGS)
  }
}

# The main mode's libraries at one corner, then the database and its SDC
proc load_top_stage {corner odb} {
  set name [string toupper $corner]
  set ::top_liberty_read [concat $::env(CELL_LIB_$name) $::env(SRAM_LIBS_$name) $::env(CLUSTER_LIB_$name)]
  foreach library $::top_liberty_read {
    read_liberty $library
  }
  read_db $odb
  read_sdc $::env(SDC)
  read_repair_settings
  source $::env(LAYER_RC)
}

# Worst setup and hold slack of each scene, one line each
proc report_top_scenes {stage modes corners} {
  foreach mode $modes {
    foreach corner $corners {
      set scene ${mode}_$corner
      puts [format "%s: %-16s setup %7.3f ns (TNS %8.3f), hold %7.3f ns" $stage $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene]]
    }
  }
}
