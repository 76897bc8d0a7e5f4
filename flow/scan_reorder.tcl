set block [ord::get_db_block]

proc signal_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# CHAINS AS STITCHED
# Each chain is traced back from its scan output. Repair before the tree may
# have put buffers on its nets, and they are collected on the way.
proc trace_chain {chain} {
  global block
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  set buffers {}
  while {1} {
    set driver [signal_driver $net]
    if {$driver eq ""} {
      if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_in\[$chain\]"] < 0} {
        error "chain $chain does not start at scan_in\[$chain\]"
      }
      return [list $flops $buffers]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set flops [linsert $flops 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match BUF* $master]} {
      lappend buffers $inst
      set net [[$inst findITerm A] getNet]
    } else {
      error "chain $chain passes [$inst getName] ($master)"
    }
  }
}

# CLOCK GROUPS
# A flop's leaf is the clock net at its pin. Its gate is the first clock gate
# above that net, or the clock port for flops that no gate feeds.
proc clock_gate {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [signal_driver $net]
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
        break
      }
    }
    if {$input eq ""} {
      error "clock net [$net getName] leads back to no port"
    }
    set net $input
  }
  error "clock net [$net getName] leads back to no port"
}

set clock_gates {}
proc flop_gate {flop} {
  global clock_gates
  set net [[$flop findITerm CLK] getNet]
  set name [$net getName]
  if {![dict exists $clock_gates $name]} {
    dict set clock_gates $name [clock_gate $net]
  }
  return [dict get $clock_gates $name]
}

# HOP REPORT
# Hops by the clock branch that they cross, with their hold slack on the
# estimated wires at the worse corner. Each chain's first hop, from its port,
# is left out.
proc hop_report {title} {
  set stats {}
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set previous ""
    foreach flop [lindex [trace_chain $chain] 0] {
      if {$previous ne ""} {
        if {[[$previous findITerm CLK] getNet] eq [[$flop findITerm CLK] getNet]} {
          set class leaf
        } elseif {[flop_gate $previous] eq [flop_gate $flop]} {
          set class gate
        } else {
          set class apart
        }
        dict lappend stats $class [get_property [sta::db_to_sta_pin [$flop findITerm SI]] slack_min]
      }
      set previous $flop
    }
  }
  set lines [list $title [format "  %-20s %6s %9s %10s %13s" hop count "min (ps)" "mean (ps)" \
    "under $::env(CTS_HOLD_MARGIN) ps"]]
  foreach {class text} {leaf "one leaf net" gate "one clock gate" apart "across clock gates"} {
    set slacks [expr {[dict exists $stats $class] ? [dict get $stats $class] : {}}]
    if {[llength $slacks] == 0} {
      lappend lines [format "  %-20s %6d" $text 0]
      continue
    }
    set under [llength [lmap slack $slacks {expr {$slack < $::env(CTS_HOLD_MARGIN) ? 1 : [continue]}}]]
    lappend lines [format "  %-20s %6d %9.1f %10.1f %13d" $text [llength $slacks] [tcl::mathfunc::min {*}$slacks] \
      [expr {[tcl::mathop::+ {*}$slacks] / [llength $slacks]}] $under]
  }
  return [join $lines \n]
}

set hop_lines [hop_report "Scan hops before reorder"]

# ORDER
# A hop across clock gates shares little of the clock path, so the derates
# on the rest of it cost the hop most of its hold slack, where a hop under
# one leaf net never needs padding. Each chain therefore visits its clock
# gates one at a time, and the leaf nets of a gate one at a time. The next
# gate, leaf net or unit is the one nearest to the last unit taken.
# Membership, ports and the last unit stay as stitched.
proc nearest_first {units x y} {
  set order {}
  while {[llength $units]} {
    set best 0
    set best_distance ""
    set index 0
    foreach unit $units {
      set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $units $best] x y members
    set units [lreplace $units $best $best]
    lappend order {*}$members
  }
  return $order
}

proc nearest_group {groups x y} {
  set best ""
  dict for {key units} $groups {
    foreach unit $units {
      set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $key
        set best_distance $distance
      }
    }
  }
  return $best
}

proc visit_leaves {leaf_units x y} {
  set order {}
  while {[dict size $leaf_units]} {
    set leaf [nearest_group $leaf_units $x $y]
    lappend order {*}[nearest_first [dict get $leaf_units $leaf] $x $y]
    lassign [[lindex $order end] getLocation] x y
    dict unset leaf_units $leaf
  }
  return [list $order $x $y]
}

# A synchronizer's first stage keeps its own second stage behind it.
proc chain_units {flops} {
  set units {}
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set flop [lindex $flops $index]
    set members [list $flop]
    if {[string match *.meta_q* [$flop getName]]} {
      set second [lindex $flops [incr index]]
      if {$second eq "" || [$second getName] ne [string map {meta_q sync_q} [$flop getName]]} {
        error "synchronizer stage [$flop getName] is not followed by its second stage"
      }
      lappend members $second
    }
    lassign [$flop getLocation] x y
    lappend units [list $x $y $members [[[$flop findITerm CLK] getNet] getName] [flop_gate $flop]]
  }
  return $units
}

proc reorder_chain {chain} {
  global block
  lassign [trace_chain $chain] flops buffers
  set units [chain_units $flops]
  lassign [lrange [lindex $units end] 2 4] last_members last_leaf last_gate
  set gates {}
  foreach unit [lrange $units 0 end-1] {
    lassign [lrange $unit 3 4] leaf gate
    dict update gates $gate leaves {
      dict lappend leaves $leaf $unit
    }
  }
  set last_leaves [expr {[dict exists $gates $last_gate] ? [dict get $gates $last_gate] : {}}]
  dict unset gates $last_gate
  set last_units [expr {[dict exists $last_leaves $last_leaf] ? [dict get $last_leaves $last_leaf] : {}}]
  dict unset last_leaves $last_leaf

  set pin [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set order {}
  while {[dict size $gates]} {
    set gate_units [dict map {gate leaves} $gates {concat {*}[dict values $leaves]}]
    set gate [nearest_group $gate_units $x $y]
    lassign [visit_leaves [dict get $gates $gate] $x $y] visited x y
    lappend order {*}$visited
    dict unset gates $gate
  }
  lassign [visit_leaves $last_leaves $x $y] visited x y
  lappend order {*}$visited {*}[nearest_first $last_units $x $y] {*}$last_members
  if {[lsort $order] ne [lsort $flops]} {
    error "chain $chain reordered to other flops"
  }

  # RECONNECT
  # Each scan input moves to the output net of its new predecessor. Buffers
  # that fed scan inputs alone are then left without loads and go.
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne $previous} {
      $scan_input disconnect
      $scan_input connect $previous
    }
    set previous [[$flop findITerm QN] getNet]
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
  }
  return $order
}

set chain_file [open [file join $::env(RESULTS_DIR) 8_cts_scan_chains.txt] w]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set position 0
  foreach flop [reorder_chain $chain] {
    puts $chain_file "$chain $position [string map {\\ {}} [$flop getName]]"
    incr position
  }
}
close $chain_file

estimate_parasitics -placement
append hop_lines \n\n [hop_report "Scan hops after reorder"]
puts $hop_lines
set report [open [file join $::env(REPORTS_DIR) 8_cts_scan_hops.rpt] w]
puts $report $hop_lines
close $report
