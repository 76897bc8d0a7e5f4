source [file join [file dirname [info script]] common.tcl]

# The mode's constraints as the routed block reads them. The port budgets
# count from the register nearest the mean clock arrival, which is picked
# on the final stage's extracted wires and named by its clock pin.
set ::clock_tree_built 1
read_timing_libraries
read_db [file join $::env(RESULTS_DIR) $::env(FINAL_STAGE).odb]
read_spef [file join $::env(RESULTS_DIR) $::env(FINAL_STAGE).spef]
read_sdc $::env(VIEW_MODE_SDC)
write_sdc $::env(VIEW_SDC)
