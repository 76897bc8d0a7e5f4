source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

set ::clock_tree_built 1
if {$::env(EXTRACTED_REFERENCE)} {
  load_extracted_corners 11_final
} else {
  load_stage_corners 11_final
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The final stage's extraction, one rule set for both corners
read_spef [file join $::env(RESULTS_DIR) 11_final.spef]
stage_report 12_eco_before

set block [ord::get_db_block]

# SNAPSHOT
# Each cell's master and place, and each net's pins, so that the nets that
# the repair touches can be found afterwards.
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]]
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
set locked {}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# REPAIR
# Setup first, then hold, on the extracted wires. Every cell that exists
# already stays where it is, so that only new and resized cells move.
global_route -start_incremental
if {[worst_slack -max -scene slow] < $::env(ECO_SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# PORT HOLD
# Sign-off reads the hold of input port paths a few ps worse than this
# session, since it takes its own register at the mean clock arrival as the
# ports' reference. Each input port whose hold slack is under the port margin
# gets one more buffer behind its port buffer.
set port_buffers 0
foreach port [all_inputs] {
  if {[get_property $port is_clock] || [llength [get_clocks -quiet [get_full_name $port]]]} {
    continue
  }
  set slack 1e30
  foreach scene {slow fast} {
    set slack [expr {min($slack, [string map {INF 1e30} [get_property $port slack_min]])}]
  }
  if {$slack >= $::env(ECO_PORT_HOLD_MARGIN)} {
    continue
  }
  set net [$block findNet [get_full_name $port]]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set driven [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match BUF* [[$driven getMaster] getName]]} {
    set net [[lindex [lmap iterm [$driven getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
  insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -net [get_nets [$net getName]] \
    -buffer_name port_hold -net_name port_hold
  incr port_buffers
}
puts "Port hold buffers: $port_buffers"

foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
join_fences
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# TOUCHED NETS
# A net loses its wires where it gained or lost a pin, or where one of its
# cells was resized or moved, and is routed again.
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne [cell_state $inst]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    lappend touched $net
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells added, [llength $touched] nets routed again"

global_route -end_incremental
detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc [file join $::env(REPORTS_DIR) 12_eco_violations.rpt] \
  -verbose 1

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# DATABASE AND NETLIST
save_stage 12_eco
write_verilog [file join $::env(RESULTS_DIR) 12_eco.v]

# TIMING
detailed_route -check_only -output_drc [file join $::env(REPORTS_DIR) 12_eco_drc.rpt]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $::env(RESULTS_DIR) 12_eco.spef]
read_spef [file join $::env(RESULTS_DIR) 12_eco.spef]
stage_report 12_eco
