source [file join [file dirname [info script]] common.tcl]

# OpenROAD can't read the layout tool's database, so the final stage comes in as DEF
read_physical_libraries
read_def [file join $::env(RESULTS_DIR) $::env(FINAL_STAGE).def]

# CUT RESISTANCE
# The technology LEF gives the cuts none. They take the platform's via values
# in ohms, with V9 as V8, as sign-off's extraction sets them.
set cut_ohms {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {name ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $name] setResistance $ohms
}

# EXTRACTION
# The platform's rules hold one model, so one file serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_SPEF)
