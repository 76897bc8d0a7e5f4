source [file join [file dirname [info script]] common.tcl]

load_stage 5_gpl

set db [ord::get_db]
set block [ord::get_db_block]

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# CLOCK DOMAINS
# A flop's domain is the clock port that its clock pin leads back to, through
# buffers, inverters and clock gates.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
      continue
    }
    set inputs [input_iterms $inst]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {$clock ne "core_clk" && $clock ne "ring_clk"} {
      error "scan flop [$inst getName] is clocked from '$clock'"
    }
    dict lappend flops $clock $inst
  }
}

# SYNCHRONIZERS
# A synchronizer's first stage is always followed in its chain by its own
# second stage, so that no chain ends on it and its output reaches nothing
# but that stage.
set second_stage {}
foreach inst [concat {*}[dict values $flops]] {
  set name [$inst getName]
  if {[string match *.meta_q* $name]} {
    set second [$block findInst [string map {meta_q sync_q} $name]]
    if {$second eq "NULL"} {
      error "synchronizer stage $name has no second stage"
    }
    dict set second_stage $name $second
  }
}
set second_names {}
foreach second [dict values $second_stage] {
  dict set second_names [$second getName] 1
}

# Units are single flops, or first and second stage together.
proc scan_units {insts} {
  global second_stage second_names
  set units {}
  foreach inst $insts {
    set name [$inst getName]
    if {[dict exists $second_names $name]} {
      continue
    }
    lassign [$inst getLocation] x y
    set members [list $inst]
    if {[dict exists $second_stage $name]} {
      lappend members [dict get $second_stage $name]
    }
    lappend units [list $x $y $members]
  }
  return $units
}

# CHAIN ORDER
# A chain snakes through its flops in columns about 5 um wide, north in one
# column and south in the next, starting and ending at the south edge where
# its pins are.
proc snake {units} {
  set xs [lmap unit $units {lindex $unit 0}]
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set columns [expr {max(2, 2 * round(($right - $left) / [dbu 10.0]))}]
  set pitch [expr {max(1.0, double($right - $left + 1) / $columns)}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set members {}
    foreach unit $units {
      if {min($columns - 1, int(([lindex $unit 0] - $left) / $pitch)) == $column} {
        lappend members $unit
      }
    }
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach unit [lsort -integer $direction -index 1 $members] {
      lappend order {*}[lindex $unit 2]
    }
  }
  return $order
}

# Core flops are cut west to east into slabs of equal count, one a chain.
set core_units [lsort -integer -index 0 [scan_units [dict get $flops core_clk]]]
set core_flop_count [llength [dict get $flops core_clk]]
set chains {}
set slab {}
set count 0
set chain 0
foreach unit $core_units {
  lappend slab $unit
  incr count [llength [lindex $unit 2]]
  if {$count >= ($chain + 1) * $core_flop_count / double($::env(SCAN_CORE_CHAINS)) && $chain < $::env(SCAN_CORE_CHAINS) - 1} {
    lappend chains [snake $slab]
    set slab {}
    incr chain
  }
}
lappend chains [snake $slab]
lappend chains [snake [scan_units [dict get $flops ring_clk]]]
if {[llength $chains] != $::env(SCAN_CHAINS)} {
  error "[llength $chains] chains built, $::env(SCAN_CHAINS) wanted"
}

# STITCH
# Each scan input feeds the next flop's SI from the one before it (QN, so
# the chain inverts at every flop). A buffer from the last flop drives the
# scan output in place of the constant that the netlist held there.
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_port
set tie_net [$block findNet scan_in_tie]
$tie_net setDoNotTouch 0

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Removes a constant driver that nothing reads any more, with the buffers and
# tie cells behind it.
proc remove_dead_driver {net} {
  global block
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [driver_iterm $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      return
    }
    set inputs [lmap iterm [input_iterms $inst] {$iterm getNet}]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {$input ne "NULL"} {
        remove_dead_driver $input
      }
    }
  }
  odb::dbNet_destroy $net
}

set buffer_master [$db findMaster $::env(HOLD_BUF_CELL)]
set chain_file [open [file join $::env(RESULTS_DIR) 6_scan_chains.txt] w]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set members [lindex $chains $chain]
  set previous [port_net "scan_in\[$chain\]"]
  set position 0
  foreach flop $members {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName].scan]
      $output connect $previous
    }
    puts $chain_file "$chain $position [string map {\\ {}} [$flop getName]]"
    incr position
  }

  set out_net [port_net "scan_out\[$chain\]"]
  set old_driver [driver_iterm $out_net]
  if {$old_driver ne ""} {
    $old_driver disconnect
    set dead_net [odb::dbNet_create $block scan_out_dead_$chain]
    $old_driver connect $dead_net
    remove_dead_driver $dead_net
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[[lindex $members end] getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "Chain %d: %d flops on %s" $chain [llength $members] \
    [expr {$chain < $::env(SCAN_CORE_CHAINS) ? "core_clk" : "ring_clk"}]]
}
close $chain_file

remove_dead_driver $tie_net
global_connect

write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] [file join $::env(RESULTS_DIR) 6_scan_stitch.v]
save_stage 6_scan_stitch
