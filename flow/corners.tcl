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

# The constraints pick the ports' reference register, the one nearest the mean
# clock arrival at every corner defined, when they are read. Read on the
# stage's extraction with the slow corner alone, they pick it as sign-off
# does. The fast corner is added after them and shares that register.
proc load_extracted_corners {name} {
  foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
    read_liberty $lib
  }
  read_db [file join $::env(RESULTS_DIR) $name.odb]
  source $::env(SET_RC_TCL)
  read_spef -name extracted [file join $::env(RESULTS_DIR) $name.spef]
  define_scene slow -liberty $::env(SLOW_LIB_FILES) -spef extracted
  read_sdc $::env(SDC_FILE)
  define_scene fast -liberty $::env(FAST_LIB_FILES) -spef extracted
}
