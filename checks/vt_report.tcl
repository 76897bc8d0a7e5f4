read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(TYPICAL_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(VT_REPORT_NETLIST)
link_design $::env(DESIGN_NAME)

# CELLS BY FLAVOUR
# Taps, fillers and decaps carry no logic and are left out, as are the macros.
# Leakage is the typical corner's (TT, 0.7 V, 25 C), from each flavour's own
# Liberty.
set names {SL SLVT L LVT R RVT SRAM SRAM}
set cells {}
set leakage {}
foreach suffix [dict keys $names] {
  dict set cells $suffix 0
  dict set leakage $suffix 0.0
}
set physical 0
set macros 0
set errors {}
set has_liberty {}
set scene [sta::cmd_scene]

foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> suffix]} {
    incr macros
    continue
  }
  if {![dict exists $names $suffix]} {
    lappend errors "$master has no known threshold flavour"
    continue
  }
  if {![dict exists $has_liberty $master]} {
    dict set has_liberty $master [expr {[llength [get_lib_cells -quiet */$master]] > 0}]
    if {![dict get $has_liberty $master]} {
      lappend errors "$master has no typical Liberty"
    }
  }
  dict incr cells $suffix
  dict set leakage $suffix [expr {[dict get $leakage $suffix] + [lindex [sta::instance_power $cell $scene] 2]}]
}

# TABLE
set total [tcl::mathop::+ {*}[dict values $cells]]
set total_leakage [tcl::mathop::+ {*}[dict values $leakage]]
if {$total == 0} {
  lappend errors "no standard cells found"
  set total 1
}
set lines {}
lappend lines "Vt mix of [file tail $::env(VT_REPORT_NETLIST)], standard-cell leakage at TT, 0.7 V, 25 C" ""
lappend lines [format "%-8s %8s %8s %14s" Flavour Cells Share "Leakage (uW)"]
foreach suffix [dict keys $names] {
  lappend lines [format "%-8s %8d %7.1f%% %14.3f" [dict get $names $suffix] [dict get $cells $suffix] \
    [expr {100.0 * [dict get $cells $suffix] / $total}] [expr {1e6 * [dict get $leakage $suffix]}]]
}
lappend lines [format "%-8s %8d %7.1f%% %14.3f" Total $total 100.0 [expr {1e6 * $total_leakage}]]
lappend lines "" "Left out: $physical taps, fillers and decaps, $macros macros"

# TARGETS
set slvt [expr {100.0 * [dict get $cells SL] / $total}]
set rvt [expr {100.0 * [dict get $cells R] / $total}]
set slvt_met [expr {$slvt <= $::env(VT_SLVT_MAX_PERCENT)}]
set rvt_met [expr {$rvt >= $::env(VT_RVT_MIN_PERCENT)}]
lappend lines [format "SLVT %.1f%% of cells, at most %s%%: %s" $slvt $::env(VT_SLVT_MAX_PERCENT) \
  [expr {$slvt_met ? "met" : "MISSED"}]]
lappend lines [format "RVT %.1f%% of cells, at least %s%%: %s" $rvt $::env(VT_RVT_MIN_PERCENT) \
  [expr {$rvt_met ? "met" : "MISSED"}]]
# A netlist from before recovery is reported without being judged
if {$::env(VT_REPORT_JUDGED) && (!$slvt_met || !$rvt_met)} {
  lappend errors "the Vt mix misses its targets"
}
foreach error $errors {
  lappend lines "Error: $error"
}

set file [open $::env(VT_REPORT_FILE) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {[llength $errors]} {
  exit 1
}
