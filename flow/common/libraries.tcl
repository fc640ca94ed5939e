proc read_libraries {corner} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
  }
  read_corner_liberty $corner
}

proc read_corner_liberty {corner} {
  set name [string toupper $corner]
  read_liberty $::env(CELL_LIB_$name)
  foreach lib $::env(SRAM_LIBS_$name) {
    read_liberty $lib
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
