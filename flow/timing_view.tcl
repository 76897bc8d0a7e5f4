source [file join [file dirname [info script]] common.tcl]

# One corner alone in the session. With several loaded, every model would
# take the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db [file join $::env(RESULTS_DIR) $::env(FINAL_STAGE).odb]
source $::env(SET_RC_TCL)
set view [file join $::env(VIEWS_DIR) $::env(DESIGN_NAME)_$corner]

# CONSTRAINTS
# Functional mode without the input drivers, which the model would count
# into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# OpenRCX's extraction from view_parasitics.tcl, as sign-off has it. The
# layout tool's own extraction moved the models' port slacks beyond the
# readback's tolerance.
read_spef $::env(VIEW_SPEF)

# cp, since file copy keeps the source's date to the second, and make
# would then take the copy for older than the source
exec cp $::env(VIEW_SPEF) $view.spef

# MODEL
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view.lib

# CLOCKS AND PORTS
set report [file join $::env(REPORTS_DIR) views_$corner.rpt]
report_clock_latency -digits 1 > $report
report_clock_skew -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -format end >> $report
report_checks -path_delay min -group_path_count 3 -format end >> $report
foreach clock {core_clk ring_clk} {
  puts [format "%s: mean %s arrival at the registers %.1f ps" $corner $clock [mean_clock_arrival $clock]]
}
