source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
load_stage_corners 9_grt
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ROUTE
# Detailed routing follows the global routes saved with the design.
detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc [file join $::env(REPORTS_DIR) 10_drt_violations.rpt] \
  -verbose 1

# CHECKS
check_antennas -report_file [file join $::env(REPORTS_DIR) 10_drt_antenna.rpt]

save_stage 10_drt
