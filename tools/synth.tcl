set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

# LIBRARIES
# The first library gives the time unit and the threshold of the flops, and the macros come last.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -low $::env(TIELO_CELL_AND_PORT) -high $::env(TIEHI_CELL_AND_PORT)
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)
flow_source $::env(SET_RC_TCL)
set_thread_count $::env(NUM_CORES)

# REGISTERS
# Registers keep their names and the values that the RTL gives them, so that sign-off pairs them
# with the RTL and the scan swap finds a plain flop for each.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top $design {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The clock gates are instantiated by hand and stay as written, also where an enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]

# The layout revision's tie cells stay, and their outputs are not taken for constants, so that each
# revision bit keeps a load pin of its own that a metal fix can move.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ TIE*" *]

synthesize -effort $::env(SYNTH_EFFORT) -stages $results/1_synth_stages

# NETLIST
write_netlist $results/1_synth.v

# REPORTS
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 40 -format end > $reports/synth_endpoints.txt
report_checks -path_count 10 > $reports/synth_paths.txt

# Area with every flop counted at the size of the scan flop that replaces it in layout.
set counts [dict create cells 0 macros 0 flops 0 gates 0]
set areas [dict create logic 0.0 macros 0.0 scan 0.0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [get_property [get_lib_cells */$master] area]
  dict incr counts cells
  if {$master in $::env(MACROS)} {
    dict incr counts macros
    dict set areas macros [expr {[dict get $areas macros] + $area}]
    continue
  }
  dict set areas logic [expr {[dict get $areas logic] + $area}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_R$} $master -> size]} {
    dict incr counts flops
    set twin [get_property [get_lib_cells */SDFHx${size}_ASAP7_75t_R] area]
    dict set areas scan [expr {[dict get $areas scan] + $twin - $area}]
  } elseif {[string match ICG* $master]} {
    dict incr counts gates
  }
}
set summary [open $reports/synth_area.txt w]
puts $summary [format "%-28s %10d" "cells" [dict get $counts cells]]
puts $summary [format "%-28s %10d" "standard cells" [expr {[dict get $counts cells] - [dict get $counts macros]}]]
puts $summary [format "%-28s %10d" "flops" [dict get $counts flops]]
puts $summary [format "%-28s %10d" "clock gates" [dict get $counts gates]]
puts $summary [format "%-28s %10d" "macros" [dict get $counts macros]]
puts $summary [format "%-28s %10.1f" "standard cell area um2" [dict get $areas logic]]
puts $summary [format "%-28s %10.1f" "with scan flops um2" [expr {[dict get $areas logic] + [dict get $areas scan]}]]
puts $summary [format "%-28s %10.1f" "macro area um2" [dict get $areas macros]]
close $summary
