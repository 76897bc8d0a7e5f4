# Breaks a good placed DEF ($GOOD_DEF) once for every rule of the floorplan
# check and writes it to $BAD_DEF.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(GOOD_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]

proc find_macro {lane kind} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp [format {g_lane\\?\[%d\\?\]\.u_lane\.u_%s} $lane $kind] [$inst getName]]} {
      return $inst
    }
  }
  error "lane $lane has no $kind"
}

# UTILIZATION
# Unconnected buffers add a tenth of the core area.
set buffer [$db findMaster BUFx24_ASAP7_75t_R]
set core [$block getCoreArea]
set count [expr {int(0.1 * [$core dx] * double([$core dy]) / ([$buffer getWidth] * [$buffer getHeight]))}]
for {set index 0} {$index < $count} {incr index} {
  set inst [odb::dbInst_create $block $buffer extra_load_$index]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}

# PINS
# A fill input on the east edge, a market-data input on M4, a record bit on
# M8, the core clock over a row store, and the ring output valid on M3 over
# the ring fence.
set row_store [[find_macro 2 row_store] getBBox]
place_pin -pin_name fill_valid -layer M4 -location [list [expr {([$die xMax] - 100) / 1000.0}] 50.004] -pin_size {0.2 0.024}
place_pin -pin_name {md_in_data[0]} -layer M4 -location {0.1 40.020} -pin_size {0.2 0.024}
place_pin -pin_name {rq_data[0]} -layer M8 -location [list [expr {([$die xMax] - 100) / 1000.0}] 30.036] -pin_size {0.2 0.04}
place_pin -pin_name core_clk -layer M5 -location [list [expr {([$row_store xMin] + [$row_store xMax]) / 2000.0}] 0.1] -pin_size {0.024 0.2}
set ring_fence [lindex [[$block findRegion ring] getBoundaries] 0]
place_pin -pin_name ring_out_valid -layer M3 -location [list [expr {([$ring_fence xMin] + [$ring_fence xMax]) / 2000.0}] \
  [expr {([$die yMax] - 100) / 1000.0}]] -pin_size {0.024 0.2}

# ROUTING LAYERS
# A fill input gets a 10 um wire on M8.
set wire [odb::dbWire_create [[$block findBTerm {fill_key[0]}] getNet]]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[$db getTech] findLayer M8] ROUTED
$encoder addPoint 20000 20000
$encoder addPoint 30000 20000
$encoder end

# TAPS
# A channel row piece between row store 2 and bank 2 loses its east tap. No
# row piece is longer than twice the tap distance, so an inner tap alone can
# be removed without leaving a site out of reach. The long piece whose last
# inner tap and east tap leave the widest stretch therefore loses both.
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    dict lappend taps [[$inst getBBox] yMin] $inst
  }
}

proc row_taps {row} {
  global taps
  set box [$row getBBox]
  set found {}
  foreach tap [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}] {
    set tap_box [$tap getBBox]
    if {[$tap_box xMin] >= [$box xMin] && [$tap_box xMax] <= [$box xMax]} {
      lappend found [list [$tap_box xMin] $tap]
    }
  }
  return [lmap tap [lsort -integer -index 0 $found] {lindex $tap 1}]
}

set channel_left [[[find_macro 2 row_store] getBBox] xMax]
set channel_right [[[find_macro 2 bank] getBBox] xMin]
set channel_row ""
set long_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$channel_row eq "" && [$box xMin] >= $channel_left && [$box xMax] <= $channel_right} {
    set channel_row $row
  }
  set row_taps [row_taps $row]
  if {[llength $row_taps] < 3} {
    continue
  }
  set stretch [expr {[$box xMax] - [[[lindex $row_taps end-2] getBBox] xMax]}]
  if {$long_row eq "" || $stretch > [lindex $long_row 0]} {
    set long_row [list $stretch $row]
  }
}
if {$channel_row eq "" || $long_row eq ""} {
  error "no row piece between row store 2 and bank 2, or none with an inner tap"
}
odb::dbInst_destroy [lindex [row_taps $channel_row] end]
puts "Removed the east tap of [$channel_row getName]"
lassign $long_row stretch row
foreach tap [lrange [row_taps $row] end-1 end] {
  odb::dbInst_destroy $tap
}
puts [format "Removed the last inner tap and the east tap of %s, leaving %.3f um untapped" [$row getName] \
  [expr {$stretch / double([$block getDbUnitsPerMicron])}]]

# UNITS
# Lane 1's cells move into lane 0's column and the ring's cells into lane 2's,
# each to the middle of the column at its own height, and the ring input
# valid moves over lane 0. This is done before the macros are moved, so the
# columns are those of the good layout. Row store 3, turned below, also
# shifts lane 3's column, so lane 3 fails as well.
source [file join [file dirname [info script]] .. .. flow units.tcl]
set units [cell_units $block]

proc column_middle {lane} {
  set row_store [[find_macro $lane row_store] getBBox]
  set bank [[find_macro $lane bank] getBBox]
  return [expr {([$row_store xMin] + [$bank xMax]) / 2}]
}

foreach {unit lane} {lane1 0 ring 2} {
  set middle [column_middle $lane]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![dict exists $units [$inst getName]] || [dict get $units [$inst getName]] ne $unit} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
    $inst setLocation [expr {$middle - [$box getDX] / 2}] [$box yMin]
  }
}
place_pin -pin_name ring_in_valid -layer M5 -location [list [expr {[column_middle 0] / 1000.0}] [expr {([$die yMax] - 100) / 1000.0}]] -pin_size {0.024 0.2}

# MACROS
# Bank 0 unflipped, row store 1 lifted off the south edge, row store 3 with
# its pins facing west.
set bank [find_macro 0 bank]
$bank setPlacementStatus PLACED
$bank setOrient R0
set lifted [find_macro 1 row_store]
$lifted setPlacementStatus PLACED
$lifted setLocation {*}[lmap value [$lifted getLocation] offset {0 270} {expr {$value + $offset}}]
set turned [find_macro 3 row_store]
$turned setPlacementStatus PLACED
$turned setOrient R0

# KEEP-OUTS
# The blockage in front of row store 2 is removed.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && [$box xMin] == [$row_store xMax]} {
    odb::dbBlockage_destroy $blockage
  }
}

# SCAN CHAINS
# Repair puts buffers into the longer links, so a link is followed through
# buffers to the next scan input.
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [set flop [next_flop $output]] ne ""} {
        return $flop
      }
    }
  }
  return ""
}

proc chain_flops {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {[set next [next_flop $net]] ne ""} {
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

proc scan_input_from {flop net} {
  set scan_input [$flop findITerm SI]
  $scan_input disconnect
  $scan_input connect $net
}

# The first ring flop moves into chain 0, after its first flop.
set ring [chain_flops [expr {$::env(SCAN_CHAINS) - 1}]]
set core_chain [chain_flops 0]
set moved [lindex $ring 0]
scan_input_from [lindex $ring 1] [[[ord::get_db_block] findBTerm "scan_in\[[expr {$::env(SCAN_CHAINS) - 1}]\]"] getNet]
scan_input_from [lindex $core_chain 1] [[$moved findITerm QN] getNet]
scan_input_from $moved [[[lindex $core_chain 0] findITerm QN] getNet]

# Chain 1 skips its second flop.
set skipped [chain_flops 1]
scan_input_from [lindex $skipped 2] [[[lindex $skipped 0] findITerm QN] getNet]
[[lindex $skipped 1] findITerm SI] disconnect

# A core chain that holds a synchronizer's first stage ends on it.
for {set chain 2} {$chain < $::env(SCAN_CORE_CHAINS)} {incr chain} {
  set flops [chain_flops $chain]
  set index [lsearch -glob [lmap flop $flops {$flop getName}] *.meta_q*]
  if {$index >= 0} {
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer_input [[$iterm getInst] findITerm A]
        $buffer_input disconnect
        $buffer_input connect [[[lindex $flops $index] findITerm QN] getNet]
      }
    }
    [[lindex $flops [expr {$index + 1}]] findITerm SI] disconnect
    break
  }
}

# OUTLINE
# One row taller at the south, last, so that only the south pins leave the edge.
$block setDieArea [odb::Rect x [$die xMin] [expr {[$die yMin] - 270}] [$die xMax] [$die yMax]]

write_def $::env(BAD_DEF)
