source [file join [file dirname [info script]] common.tcl]

# Every failing setup endpoint of functional mode at the slow corner, sorted
# into the classes of the closure plan, on a routed DEF and its extracted
# wires. The core period is the one in the environment.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_physical_libraries
read_def $::env(CLASS_DEF)

# The constraints pick the ports' reference register on the wires that they
# find, so the extraction comes first. It is read again after them, since
# set_load does not reach a net that an arrival has already reduced.
read_spef $::env(CLASS_SPEF)
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
read_spef $::env(CLASS_SPEF)

# CLASSES
# The first pattern that matches the path's start or end names its class.
# Ports, crossings, clock-gate enables and macros are told apart by the path
# itself, the rest by the lane register that ends it.
set register_classes {
  accumulate      {*.acc_q*}
  ratio_multiply  {*.s1_product* *.s2_product*}
  gain_multiply   {*.s4_inventory* *.s5_* *.s6_* *.rec_q*}
}
set reset_starts {*rst*.u_sync.* *missed* *u_clear_sync.* *rst_any* *core_rst*}

proc path_class {path_end} {
  global register_classes reset_starts
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {[get_property $start is_port] && $start_name eq "scan_en"} {
    return scan_enable
  }
  if {[$path_end is_path_delay]} {
    return crossing
  }
  if {[get_property $start is_port] || [get_property $end is_port]} {
    return port
  }
  set start_master [get_property [get_cells -of_objects $start] ref_name]
  set end_master [get_property [get_cells -of_objects $end] ref_name]
  if {[string match ICG* $end_master]} {
    return reset_or_gate_enable
  }
  foreach pattern $reset_starts {
    if {[string match $pattern $start_name]} {
      return reset_or_gate_enable
    }
  }
  if {[string match fakeram* $start_master]} {
    return row_store_read
  }
  if {[string match fake* $start_master] || [string match fake* $end_master]} {
    return other_macro
  }
  foreach {class patterns} $register_classes {
    foreach pattern $patterns {
      if {[string match $pattern $end_name]} {
        return $class
      }
    }
  }
  return other
}

# Share of the path's cells in each threshold, and the clock's part in the slack
proc vt_mix {path_end} {
  set counts {R 0 L 0 SL 0}
  set seen {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} {
      dict incr counts $vt
    }
  }
  return $counts
}

set period $::env(CORE_CLOCK_PERIOD)
set limit [expr {$::env(CLASS_PATHS)}]
set slack_max $::env(CLASS_SLACK_MAX)
set path_ends [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max $slack_max]

set classes {accumulate ratio_multiply gain_multiply row_store_read other_macro port reset_or_gate_enable crossing
  scan_enable other}
foreach class $classes {
  dict set summary $class [dict create count 0 worst {} total 0.0 paths {}]
}
set report [open $::env(CLASS_REPORT) w]
puts $report [format "Setup endpoints at SS with slack under %s ps, flow constraints, core period %s ps" $slack_max $period]
puts $report ""
puts $report [format "%-22s %8s %-60s %-60s %6s %6s %6s %7s %7s %6s" \
  class slack start end R L SL launch capture crpr]
foreach path_end $path_ends {
  set class [path_class $path_end]
  set slack [get_property $path_end slack]
  set mix [vt_mix $path_end]
  # Launch arrival at the start register's clock pin, the path's own methods
  # in seconds
  set launch 0.0
  set start [get_property $path_end startpoint]
  if {![get_property $start is_port]} {
    set clock_pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock"]
    set launch [get_property [lindex $clock_pin 0] arrival_max_rise]
  }
  set capture [expr {[$path_end target_clk_delay] * 1e12}]
  set crpr [expr {[$path_end crpr] * 1e12}]
  set entry [dict get $summary $class]
  dict incr entry count
  dict set entry total [expr {[dict get $entry total] + $slack}]
  if {[dict get $entry worst] eq "" || $slack < [dict get $entry worst]} {
    dict set entry worst $slack
  }
  if {[llength [dict get $entry paths]] < 5} {
    dict lappend entry paths [list $slack $mix $launch $capture $crpr]
  }
  dict set summary $class $entry
  puts $report [format "%-22s %8.1f %-60s %-60s %6d %6d %6d %7.1f %7.1f %6.1f" $class $slack \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
    [dict get $mix R] [dict get $mix L] [dict get $mix SL] $launch $capture $crpr]
}
close $report

# SUMMARY
# The worst five paths of each class give its Vt mix and its clock figures.
puts [format "%-22s %6s %8s %10s %6s %6s %6s %8s %8s %6s %6s" class count WNS TNS "R%" "L%" "SL%" launch capture crpr clock]
foreach class $classes {
  set entry [dict get $summary $class]
  set cells {R 0 L 0 SL 0}
  set launch 0.0
  set capture 0.0
  set crpr 0.0
  set paths [dict get $entry paths]
  foreach path $paths {
    lassign $path slack mix path_launch path_capture path_crpr
    foreach vt {R L SL} {
      dict incr cells $vt [dict get $mix $vt]
    }
    set launch [expr {$launch + $path_launch}]
    set capture [expr {$capture + $path_capture}]
    set crpr [expr {$crpr + $path_crpr}]
  }
  set total_cells [expr {max(1, [dict get $cells R] + [dict get $cells L] + [dict get $cells SL])}]
  set count [expr {max(1, [llength $paths])}]
  # The clock's cost is the late launch less the early capture and the credit
  puts [format "%-22s %6d %8.1f %10.1f %6.0f %6.0f %6.0f %8.1f %8.1f %6.1f %6.1f" $class [dict get $entry count] \
    [expr {[dict get $entry count] ? [dict get $entry worst] : 0.0}] [dict get $entry total] \
    [expr {100.0 * [dict get $cells R] / $total_cells}] [expr {100.0 * [dict get $cells L] / $total_cells}] \
    [expr {100.0 * [dict get $cells SL] / $total_cells}] \
    [expr {$launch / $count}] [expr {$capture / $count}] [expr {$crpr / $count}] \
    [expr {($launch - $capture - $crpr) / $count}]]
}
puts "Endpoints with slack under $slack_max ps: [llength $path_ends] (limit $limit)"

# LANE BOUNDARIES
# Worst setup slack across each register boundary of the lane pipeline, met
# or not, with the clock's cost on that path.
set boundaries {
  row_to_s1   {row_q* row_entry* row_qty*}      {s1_product*}
  s1_to_s2    {s1_product*}                      {s2_product*}
  s2_to_s3    {rd_q* s2_match* s2_product*}      {acc_q*}
  s3_loop     {acc_q*}                           {acc_q*}
  s3_to_s4    {acc_q*}                           {s4_inventory*}
  s4_to_s5    {s4_inventory* acc_d1*}            {s5_product*}
  s5_to_s6    {s5_product* s5_position*}         {s6_tick*}
  s6_to_s7    {s6_*}                             {rec_q*}
}
puts [format "%-6s %-12s %8s %8s" lane boundary slack clock]
for {set lane 0} {$lane < 4} {incr lane} {
  foreach {name from to} $boundaries {
    set prefix "g_lane\\\[$lane\\\].u_lane."
    set from_cells [get_cells -quiet [lmap pattern $from {expr {"$prefix$pattern"}}]]
    set to_cells [get_cells -quiet [lmap pattern $to {expr {"$prefix$pattern"}}]]
    if {![llength $from_cells] || ![llength $to_cells]} {
      puts "Error: lane $lane $name matches no registers"
      exit 1
    }
    set path_end [lindex [find_timing_paths -path_delay max -from $from_cells -to $to_cells] 0]
    set clock_pin [get_pins -of_objects [get_cells -of_objects [get_property $path_end startpoint]] -filter "is_clock"]
    set cost [expr {[get_property [lindex $clock_pin 0] arrival_max_rise] - [$path_end target_clk_delay] * 1e12
      - [$path_end crpr] * 1e12}]
    puts [format "%-6d %-12s %8.1f %8.1f" $lane $name [get_property $path_end slack] $cost]
  }
}
if {[llength $path_ends] >= $limit} {
  puts "Error: the limit was reached, so the counts are incomplete"
  exit 1
}
