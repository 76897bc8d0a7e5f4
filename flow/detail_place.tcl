source [file join [file dirname [info script]] common.tcl]

load_stage 6_scan_stitch
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# REPAIR
# The scan enable and the new chain nets get their buffers here.
estimate_parasitics -placement
repair_design

# REVISION TIES
# The ties move from the middle of the ring fence to the middle of their load pins, which global
# placement has now put in place, so that their nets stay short for a metal fix. They are fixed
# once legalized.
set block [ord::get_db_block]
set revision_ties {}
foreach inst [$block getInsts] {
  if {[string match *u_revision* [$inst getName]] && [string match TIE* [[$inst getMaster] getName]]} {
    lappend revision_ties $inst
  }
}
if {[llength $revision_ties] != 2} {
  error "expected the revision's two tie cells, found [llength $revision_ties]"
}
set load_x 0
set load_y 0
set loads 0
foreach inst $revision_ties {
  foreach iterm [[[$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      incr load_x $x
      incr load_y $y
      incr loads
    }
  }
}
if {$loads == 0} {
  error "the revision's ties drive no pin"
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set x [expr {$load_x / $loads / $site_width * $site_width}]
set y [expr {$load_y / $loads}]
foreach inst $revision_ties {
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  incr x [[$inst getMaster] getWidth]
}

# LEGALIZATION
# The spare cells go in once the fences hold the repair buffers, which they
# count, and are legalized with the rest. They stay where they are from here on.
join_fences
source [file join [file dirname [info script]] spare_cells.tcl]
detailed_placement
lock_spare_cells
foreach inst $revision_ties {
  $inst setPlacementStatus FIRM
  puts [format "Revision tie %s at (%.3f %.3f), %d load pins" [$inst getName] \
    [microns [lindex [$inst getLocation] 0]] [microns [lindex [$inst getLocation] 1]] $loads]
}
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
