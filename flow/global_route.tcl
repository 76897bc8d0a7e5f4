source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

set ::clock_tree_built 1
load_stage_corners 8_cts
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CAPACITY
# Part of each layer is kept back for the detailed router's vias and pin
# access, most on the two lowest layers, where the cells' pins are reached.
# M6 already loses a third of its tracks to the power straps and carries the
# market-data bus across the block.
foreach {layers adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}

# ROUTE
set congestion_report [file join $::env(REPORTS_DIR) 9_grt_congestion.rpt]
global_route -congestion_report_file $congestion_report -verbose

# The first route's guides are kept for the congestion map, before repair changes them.
write_guides [file join $::env(REPORTS_DIR) 9_grt_first.guide]

# ANTENNAS
# The platform's technology LEF has no antenna rules and its libraries no
# diode, so the check is kept to show that nothing needs repair.
set antenna_violations [check_antennas -report_file [file join $::env(REPORTS_DIR) 9_grt_antenna.rpt]]
puts "Antenna violations: $antenna_violations"

# REPAIR
# Timing on the global routes, with the routes updated around the repairs.
estimate_parasitics -global_routing
stage_report 9_grt_before_repair
global_route -start_incremental
repair_design

# The setup repair runs only where a path misses its margin. With every path met, it still
# resized several hundred cells for area and power, and once kept a pass that took the worst
# slack from 30.5 to 14.8 ps (run r22).
if {[worst_slack -max -scene slow] < $::env(GRT_SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) {*}$::env(GRT_SETUP_REPAIR_OPTIONS)
}
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN)
join_fences
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
stage_report 9_grt

save_stage 9_grt
