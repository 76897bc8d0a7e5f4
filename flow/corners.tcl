source [file join [file dirname [info script]] common.tcl]

# Stages from the clock tree on time setup at the slow corner and hold at the
# fast one, in one session. The macros' typical view stands in both.
proc read_corner_libraries {} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}

proc load_stage_corners {name {sdc ""}} {
  read_corner_libraries
  read_db [file join $::env(RESULTS_DIR) $name.odb]
  if {$sdc eq ""} {
    set sdc $::env(SDC_FILE)
  }
  read_sdc $sdc
  source $::env(SET_RC_TCL)
}
