# Setup at the slow corner and hold at both, in the stage's own estimate of the wires
proc stage_report {stage} {
  set file [file join $::env(REPORTS_DIR) ${stage}_timing.rpt]
  set summary [format "%s: setup WNS %.1f ps, TNS %.1f ps at SS; hold WNS %.1f ps at SS, %.1f ps at FF" $stage \
    [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] \
    [worst_slack -min -scene slow] [worst_slack -min -scene fast]]
  puts $summary
  set report [open $file w]
  puts $report $summary
  close $report
  report_checks -path_delay max -scene slow -group_path_count 10 -endpoint_path_count 1 -format end >> $file
  report_checks -path_delay max -scene slow -fields {fanout cap slew} -digits 1 >> $file
  report_checks -path_delay min -scene fast -group_path_count 10 -endpoint_path_count 1 -format end >> $file
  report_checks -path_delay min -scene fast -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area >> $file
  report_design_area
}
