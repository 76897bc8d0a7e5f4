set_thread_count $::env(NUM_CORES)

proc read_physical_libraries {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

# Every stage times at the slow corner
proc read_timing_libraries {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

proc load_stage {name} {
  read_timing_libraries
  read_db [file join $::env(RESULTS_DIR) $name.odb]
  read_sdc $::env(SDC_FILE)
  source $::env(SET_RC_TCL)
}

proc save_stage {name} {
  write_db [file join $::env(RESULTS_DIR) $name.odb]
  write_def [file join $::env(RESULTS_DIR) $name.def]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
