source [file join [file dirname [info script]] common.tcl]

# CORNERS
# Setup is judged at the slow corner and hold at the fast one. The typical
# corner gives leakage.
define_corners slow fast typical
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
foreach lib $::env(TYPICAL_LIB_FILES) {
  read_liberty -corner typical $lib
}
read_db [file join $::env(RESULTS_DIR) $::env(VT_RECOVERY_FROM).odb]
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

# PARASITICS
# Extracted once the design is routed, estimated from placement before.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
} else {
  estimate_parasitics -placement
}

set db [ord::get_db]
set setup_margin $::env(VT_RECOVERY_SETUP_MARGIN)
set slvt_max [expr {$::env(VT_SLVT_MAX_PERCENT) / 100.0}]
set rvt_min [expr {$::env(VT_RVT_MIN_PERCENT) / 100.0}]
set typical [sta::find_scene typical]

# CLOCK NETWORK
# Buffers, inverters and clock gates from the clock ports to the register
# clock pins keep their threshold, so that the tree's balance stays as built.
set clock_cells {}
set nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port ne "NULL"} {
      lappend nets [$port getNet]
    }
  }
}
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $clock_cells [$inst getName]]} {
      continue
    }
    if {[regexp {^(SDF|DFF|fake)} [[$inst getMaster] getName]]} {
      continue
    }
    dict set clock_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

# CANDIDATES
# A cell can move one step to the slower flavour of the same footprint (SLVT
# to LVT, LVT to RVT), when it is not in the clock network or held.
set slower {SL L L R}
set logic_insts {}
set counts {SL 0 L 0 R 0 SRAM 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
      || ![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> suffix]} {
    continue
  }
  dict incr counts $suffix
  if {[dict exists $slower $suffix] && ![dict exists $clock_cells [$inst getName]]
      && ![$inst isDoNotTouch] && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend logic_insts $inst
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]

proc mix_met {} {
  global counts total slvt_max rvt_min
  return [expr {[dict get $counts SL] <= $slvt_max * $total && [dict get $counts R] >= $rvt_min * $total}]
}

proc mix_line {} {
  global counts total
  return [format "SLVT %.1f%%, LVT %.1f%%, RVT %.1f%% of %d cells" \
    [expr {100.0 * [dict get $counts SL] / $total}] [expr {100.0 * [dict get $counts L] / $total}] \
    [expr {100.0 * [dict get $counts R] / $total}] $total]
}

proc standard_cell_leakage {} {
  global typical
  set sum 0.0
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_[A-Z]+$} $master] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      set sum [expr {$sum + [lindex [sta::instance_power $cell $typical] 2]}]
    }
  }
  return $sum
}

proc output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pins [sta::db_to_sta_pin $iterm]
    }
  }
  return $pins
}

# Pins on no timed path read INF
proc slack {pin kind} {
  set value [get_property $pin $kind]
  return [string map {INF 1e30} $value]
}

# A swap changes the cell's own delay and, through its input capacitance,
# that of its drivers. These pins' slacks are what it can spoil.
proc watched_pins {inst} {
  set pins [output_pins $inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        lappend pins {*}[output_pins [$driver getInst]]
      }
    }
  }
  return $pins
}

proc slacks {pins} {
  return [lmap pin $pins {list [slack $pin slack_max] [slack $pin slack_min]}]
}

# No pin slack may turn negative, or drop below the setup margin, or fall
# further where it already was below.
proc slacks_hold {before after} {
  global setup_margin
  foreach old $before new $after {
    lassign $old old_setup old_hold
    lassign $new new_setup new_hold
    if {$new_setup < min($old_setup, $setup_margin) - 0.001 || $new_hold < min($old_hold, 0.0) - 0.001} {
      return 0
    }
  }
  return 1
}

# A slew can also reach a path that does not pass the watched pins, where
# it merges at a later gate, so the design's total negative slack of setup at
# SS and hold at FF must not grow either.
proc negative_slacks {} {
  return [list [total_negative_slack -max -scene slow] [total_negative_slack -min -scene fast]]
}

proc totals_hold {before after} {
  foreach old $before new $after {
    if {$new < $old - 0.001} {
      return 0
    }
  }
  return 1
}

proc worst_setup_slack {inst} {
  set worst 1e30
  foreach pin [output_pins $inst] {
    set worst [expr {min($worst, [slack $pin slack_max])}]
  }
  return $worst
}

# BEFORE
proc report_state {label} {
  set leakage [standard_cell_leakage]
  puts "$label: [mix_line], standard-cell leakage [format %.3f [expr {1e6 * $leakage}]] uW at TT"
  puts [format "%s: setup slack %.1f ps, TNS %.1f ps at SS, hold slack %.1f ps, TNS %.1f ps at FF" $label \
    [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] \
    [worst_slack -min -scene fast] [total_negative_slack -min -scene fast]]
  return $leakage
}

set leakage_before [report_state Before]

# SWAPS
# Each pass ranks the cells that may still move by their setup slack at the
# slow corner, highest first, and swaps them one by one until the mix is met.
# A swap that spoils a slack is taken back.
set moved 0
set refused 0
set totals [negative_slacks]
set passes 0
while {![mix_met] && $passes < 4} {
  incr passes
  set candidates {}
  foreach inst $logic_insts {
    regexp {^(.*_ASAP7_75t_)([A-Z]+)$} [[$inst getMaster] getName] -> base suffix
    if {($suffix eq "SL" && [dict get $counts SL] > $slvt_max * $total)
        || ($suffix eq "SL" && [dict get $counts R] < $rvt_min * $total)
        || ($suffix eq "L" && [dict get $counts R] < $rvt_min * $total)} {
      set slack [worst_setup_slack $inst]
      if {$slack > $setup_margin} {
        lappend candidates [list $slack $inst]
      }
    }
  }
  set moved_in_pass 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    if {[mix_met]} {
      break
    }
    set inst [lindex $candidate 1]
    set master [$inst getMaster]
    regexp {^(.*_ASAP7_75t_)([A-Z]+)$} [$master getName] -> base suffix
    set target [dict get $slower $suffix]
    if {$suffix eq "L" && [dict get $counts R] >= $rvt_min * $total} {
      continue
    }
    set new_master [$db findMaster $base$target]
    if {$new_master eq "NULL" || [$new_master getWidth] != [$master getWidth]
        || [$new_master getHeight] != [$master getHeight]} {
      continue
    }
    set pins [watched_pins $inst]
    set before [slacks $pins]
    $inst swapMaster $new_master
    set new_totals [negative_slacks]
    if {![slacks_hold $before [slacks $pins]] || ![totals_hold $totals $new_totals]} {
      $inst swapMaster $master
      incr refused
      continue
    }
    set totals $new_totals
    dict incr counts $suffix -1
    dict incr counts $target
    incr moved
    incr moved_in_pass
  }
  puts "Pass $passes: $moved_in_pass cells moved, [mix_line]"
  if {$moved_in_pass == 0} {
    break
  }
}

# AFTER
set leakage_after [report_state After]
puts "Vt recovery: $moved swaps, $refused taken back, leakage [format %.3f [expr {1e6 * $leakage_before}]] to\
  [format %.3f [expr {1e6 * $leakage_after}]] uW, mix [expr {[mix_met] ? "met" : "missed"}]"

save_stage $::env(VT_RECOVERY_TO)
