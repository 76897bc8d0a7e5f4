source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

set ::clock_tree_built 1
if {$::env(EXTRACTED_REFERENCE)} {
  load_extracted_corners 12_eco
} else {
  load_stage_corners 12_eco
}
set_propagated_clock [all_clocks]

# Only masters change and the routed wires stay as they are, so the ECO
# stage's extraction holds for every swap.
foreach corner {slow fast} {
  read_spef -corner $corner [file join $::env(RESULTS_DIR) 12_eco.spef]
}

set block [ord::get_db_block]
set db [ord::get_db]
set setup_margin $::env(VT_RECOVERY_SETUP_MARGIN)
set hold_margin $::env(VT_RECOVERY_HOLD_MARGIN)
set slvt_max [expr {$::env(VT_SLVT_MAX_PERCENT) / 100.0}]
set rvt_min [expr {$::env(VT_RVT_MIN_PERCENT) / 100.0}]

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
set counts {SL 0 L 0 R 0}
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
  return [string map {INF 1e30} [get_property $pin $kind]]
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

# No slack may fall below its margin where it was above, or fall at all
# where it was below.
proc kept {old new margin} {
  return [expr {$new >= min($old, $margin) - 0.001}]
}

proc slacks_kept {before after} {
  global setup_margin hold_margin
  foreach old $before new $after {
    if {![kept [lindex $old 0] [lindex $new 0] $setup_margin] || ![kept [lindex $old 1] [lindex $new 1] $hold_margin]} {
      return 0
    }
  }
  return 1
}

# A slower slew also reaches paths that do not pass the watched pins, where
# they merge at a later gate, so the design's worst and total slacks, and its
# count of slew violations, are held too.
proc design_state {} {
  return [list [worst_slack -max -scene slow] [worst_slack -min -scene fast] \
    [total_negative_slack -max -scene slow] [total_negative_slack -min -scene fast] [sta::max_slew_violation_count]]
}

proc design_kept {before after} {
  global setup_margin hold_margin
  lassign $before setup hold setup_total hold_total slews
  lassign $after new_setup new_hold new_setup_total new_hold_total new_slews
  return [expr {[kept $setup $new_setup $setup_margin] && [kept $hold $new_hold $hold_margin]
    && $new_setup_total >= $setup_total - 0.001 && $new_hold_total >= $hold_total - 0.001 && $new_slews <= $slews}]
}

proc worst_setup_slack {inst} {
  set worst 1e30
  foreach pin [output_pins $inst] {
    set worst [expr {min($worst, [slack $pin slack_max])}]
  }
  return $worst
}

# BEFORE
stage_report 13_vt_before
puts "Before: [mix_line]"

# SWAPS
# The first pass moves SLVT cells to LVT and the second LVT cells to RVT,
# those moved in the first pass included. Each ranks its cells by setup slack
# at the slow corner, highest first. Every swap lowers leakage and can only
# bring the mix closer to its targets, so every cell with slack to spare is
# tried, not only as many as the mix needs. A swap that spoils a slack is
# taken back.
set moved 0
set refused 0
set state [design_state]
foreach from {SL L} {
  set candidates {}
  foreach inst $logic_insts {
    regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> suffix
    if {$suffix eq $from} {
      set slack [worst_setup_slack $inst]
      if {$slack > $setup_margin} {
        lappend candidates [list $slack $inst]
      }
    }
  }

  set moved_in_pass 0
  set target [dict get $slower $from]
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    set inst [lindex $candidate 1]
    set master [$inst getMaster]
    regexp {^(.*_ASAP7_75t_)[A-Z]+$} [$master getName] -> base
    set new_master [$db findMaster $base$target]
    if {$new_master eq "NULL" || [$new_master getWidth] != [$master getWidth]
        || [$new_master getHeight] != [$master getHeight]} {
      continue
    }
    set pins [watched_pins $inst]
    set before [slacks $pins]
    $inst swapMaster $new_master
    set new_state [design_state]
    if {![slacks_kept $before [slacks $pins]] || ![design_kept $state $new_state]} {
      $inst swapMaster $master
      incr refused
      continue
    }
    set state $new_state
    dict incr counts $from -1
    dict incr counts $target
    incr moved
    incr moved_in_pass
  }
  puts "Pass $from to $target: [llength $candidates] cells tried, $moved_in_pass moved, [mix_line]"
}
puts "After: [mix_line], mix [expr {[mix_met] ? "met" : "missed"}]"
puts "Vt recovery: $moved swaps, $refused taken back"

# DATABASE AND NETLIST
save_stage 13_vt
write_verilog [file join $::env(RESULTS_DIR) 13_vt.v]

# TIMING
detailed_route -check_only -output_drc [file join $::env(REPORTS_DIR) 13_vt_drc.rpt]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $::env(RESULTS_DIR) 13_vt.spef]
foreach corner {slow fast} {
  read_spef -corner $corner [file join $::env(RESULTS_DIR) 13_vt.spef]
}
stage_report 13_vt
