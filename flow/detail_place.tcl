source [file join [file dirname [info script]] common.tcl]

load_stage 6_scan_stitch
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# REPAIR
# The scan enable and the new chain nets get their buffers here.
estimate_parasitics -placement
repair_design

# LEGALIZATION
# The spare cells go in once the fences hold the repair buffers, which they
# count, and are legalized with the rest. They stay where they are from here on.
join_fences
source [file join [file dirname [info script]] spare_cells.tcl]
detailed_placement
lock_spare_cells
check_placement -verbose

# REPORTS
# Slow corner, ideal clocks, with the constraints' uncertainty and derates.
estimate_parasitics -placement
set report [file join $::env(REPORTS_DIR) 7_dpl_timing.rpt]
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

save_stage 7_dpl
