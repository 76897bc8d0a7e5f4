source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

set ::clock_tree_built 1
load_stage_corners $::env(ECO_BASE_STAGE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set stage $::env(ECO_STAGE)

# SNAPSHOT
# Every cell's master, place and orientation, to show afterwards that none changed
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}

# GATE LIST
# Each line connects one pin to one net, and a net that does not exist yet is
# made. A spare's pins may go anywhere. Any other cell may only have an input
# moved, which is how a sink joins a spare's output.
set lines {}
set file [open $::env(ECO_GATE_LIST)]
set number 0
while {[gets $file line] >= 0} {
  incr number
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 3} {
    error "$::env(ECO_GATE_LIST) line $number: expected cell, pin and net: $line"
  }
  lappend lines [list $number {*}$line]
}
close $file

global_route -start_incremental

set touched {}
set spares {}
set sinks 0
set created 0
foreach entry $lines {
  lassign $entry number name pin_name net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "gate list line $number: no cell $name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "gate list line $number: $name has no pin $pin_name"
  }
  set spare [string match spare_* $name]
  if {!$spare && ![$iterm isInputSignal]} {
    error "gate list line $number: $name/$pin_name is not a spare's pin or a sink"
  }
  if {$spare} {
    dict set spares $name 1
  } else {
    incr sinks
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    incr created
  } elseif {[$net isSpecial]} {
    error "gate list line $number: $net_name is a supply net"
  }

  # The spares and their tie nets are kept from repair, and the database
  # refuses to move a pin of such a cell until that is cleared.
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set touched $net_name $net
}

# Every net that the list touches has one driver, so that a misspelt net shows
dict for {name net} $touched {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers > 1} {
    error "net $name has $drivers drivers after the gate list"
  }
  if {$drivers == 0 && [llength [$net getITerms]] && [llength [$net getBTerms]] == 0} {
    error "net $name has loads and no driver after the gate list"
  }
}

# The connected netlist alone, for the equivalence check before any wire is touched
if {[info exists ::env(ECO_CONNECTED_NETLIST)]} {
  write_verilog $::env(ECO_CONNECTED_NETLIST)
  write_def [file rootname $::env(ECO_CONNECTED_NETLIST)].def
  puts "ECO: [llength $lines] connections, [dict size $spares] spares used, $sinks sinks moved, $created nets made"
  exit
}

# TOUCHED NETS
# Only the nets that gained or lost a pin lose their wires and are routed again
set wire_before 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set wire_before [expr {$wire_before + [$wire getLength]}]
  }
}
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "ECO: [llength $lines] connections, [dict size $spares] spares used, $sinks sinks moved, $created nets made, $rerouted nets routed again"

global_route -end_incremental
detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc [file join $::env(REPORTS_DIR) ${stage}_violations.rpt] \
  -verbose 1

# UNCHANGED CELLS
# The change is metal only: no cell was added, removed, resized or moved
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    lappend changed $name
  }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $cells_before]} {
  error "cells changed by the ECO: [lrange $changed 0 9]"
}
set wire_after 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set wire_after [expr {$wire_after + [$wire getLength]}]
  }
}
puts [format "ECO wire length: %.1f um before, %.1f um after" [microns $wire_before] [microns $wire_after]]

# DATABASE AND NETLIST
save_stage $stage
write_verilog [file join $::env(RESULTS_DIR) $stage.v]

# TIMING
detailed_route -check_only -output_drc [file join $::env(REPORTS_DIR) ${stage}_drc.rpt]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $::env(RESULTS_DIR) $stage.spef]
foreach corner {slow fast} {
  read_spef -corner $corner [file join $::env(RESULTS_DIR) $stage.spef]
}
stage_report $stage
