set failures 0

proc fail {rule message} {
  global failures
  incr failures
  puts "floorplan_check: FAIL $rule: $message"
}

proc pass {rule message} {
  puts "floorplan_check: ok   $rule: $message"
}

proc note {rule message} {
  puts "floorplan_check: note $rule: $message"
}

# DESIGN
# The placed stage's DEF, unless CHECK_DEF names another.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
if {[info exists ::env(CHECK_DEF)]} {
  set def $::env(CHECK_DEF)
} else {
  set def [file join $::env(RESULTS_DIR) 7_dpl.def]
}
read_def $def

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# OUTLINE
set die [$block getDieArea]
if {[$die dx] == 2 * [$die dy]} {
  pass outline "die [um [$die dx]] x [um [$die dy]] um"
} else {
  fail outline "die [um [$die dx]] x [um [$die dy]] um is not twice as wide as it is tall"
}

set core [$block getCoreArea]
set margin [expr {round($::env(CORE_MARGIN) * $dbu)}]
foreach {side value} [list west [expr {[$core xMin] - [$die xMin]}] east [expr {[$die xMax] - [$core xMax]}] \
    south [expr {[$core yMin] - [$die yMin]}] north [expr {[$die yMax] - [$core yMax]}]] {
  if {$value != $margin} {
    fail outline "core margin on the $side is [um $value] um, the settings give $::env(CORE_MARGIN) um"
  }
}

# The core has the layout's own row count (CORE_ROWS), and its starting
# utilization (CORE_UTILIZATION) gives that count to within one row for the
# synthesized netlist's cells, every flop at its scan flop's size, and the
# macros.
set synth_netlist [file join $::env(RESULTS_DIR) 1_synth.v]
if {[info exists ::env(CHECK_SYNTH)]} {
  set synth_netlist $::env(CHECK_SYNTH)
}
set frozen_area 0.0
set frozen_cells 0
set netlist [open $synth_netlist]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+\S+\s+\($} $line -> name]} {
    continue
  }
  if {[regexp {^DFFHQN(x[0-9]+_.*)$} $name -> suffix]} {
    set name SDFH$suffix
  }
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    continue
  }
  set frozen_area [expr {$frozen_area + double([$master getWidth]) * [$master getHeight]}]
  incr frozen_cells
}
close $netlist

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [expr {[$core dy] / $row_height}]
set layout_rows [expr {[info exists ::env(CORE_ROWS)] ? $::env(CORE_ROWS) : ""}]
if {![string is digit -strict $layout_rows]} {
  fail outline "CORE_ROWS '$layout_rows' gives no row count"
} elseif {[$core dy] % $row_height || $rows != $layout_rows} {
  fail outline "core of $rows rows, CORE_ROWS is $layout_rows"
} else {
  pass outline "core of $rows rows, as CORE_ROWS"
}

if {$frozen_cells == 0} {
  fail outline "no cell of the library found in $synth_netlist"
} elseif {[string is digit -strict $layout_rows]} {
  set target [expr {$::env(CORE_UTILIZATION) / 100.0}]
  set area [expr {$frozen_area / $target}]
  set height [expr {(-$margin + sqrt(double($margin) * $margin + 2.0 * $area)) / 2.0}]
  set wanted [expr {int(ceil($height / $row_height))}]
  set start [expr {100.0 * $frozen_area / ([$core dx] * double([$core dy]))}]
  set message [format "CORE_UTILIZATION %s%% gives %d rows for %d synthesized cells, CORE_ROWS is %d" \
    $::env(CORE_UTILIZATION) $wanted $frozen_cells $layout_rows]
  if {abs($layout_rows - $wanted) > 1} {
    fail outline "$message, more than one row apart"
  } else {
    pass outline [format "%s, the core starts at %.1f%%" $message $start]
  }
}

# UTILIZATION
# Cells, taps and macros over the core. Placement may add up to 8 points to
# the starting utilization, which leaves the tree and hold repair their room.
set used 0.0
set macros {}
set scan_flops {}
set spares {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  } elseif {[string match SDFH* [$master getName]]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
    lappend plain_flops $inst
  }
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
set least [expr {$::env(CORE_UTILIZATION) - 1.0}]
set most [expr {$::env(CORE_UTILIZATION) + 8.0}]
if {$utilization < $least || $utilization > $most} {
  fail utilization [format "%.1f%% lies outside %.0f%% to %.0f%%" $utilization $least $most]
} else {
  pass utilization [format "%.1f%%" $utilization]
}

# ROUTING LAYERS
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
if {$top_level > [[$tech findLayer M7] getRoutingLevel]} {
  fail layers "the settings route signals up to $::env(MAX_ROUTING_LAYER), the specification allows M7"
}
# The wires are read through the decoder, since a dbWire gives no list of its
# shapes. A via counts at its upper layer.
set high_wires 0
set decoder [odb::dbWireDecoder]
set wire_opcodes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $wire_opcodes} {
      set layer [$decoder getLayer]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } else {
      continue
    }
    if {[$layer getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
if {$high_wires} {
  fail layers "$high_wires signal wire segments and vias lie above $::env(MAX_ROUTING_LAYER)"
}

# PINS
# Each port group has its edge and layers.
set pin_rules {
  fill_*       west  {M4 M6}
  md_in_*      west  {M6}
  md_out_*     east  {M6}
  rq_*         east  {M4 M6}
  ring_*       north {M5}
  core_clk     south {M5 M7}
  core_rst_n   south {M5 M7}
  scan_*       south {M5 M7}
}
set row_stores {}
set banks {}
foreach macro $macros {
  if {[string match *u_row_store* [$macro getName]]} {
    lappend row_stores $macro
  } elseif {[string match *u_bank* [$macro getName]]} {
    lappend banks $macro
  } else {
    fail macros "[plain [$macro getName]] is neither a row store nor a bank"
  }
}

set pins_checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set rule ""
  foreach {pattern edge layers} $pin_rules {
    if {[string match $pattern $name]} {
      set rule [list $edge $layers]
      break
    }
  }
  if {$rule eq ""} {
    fail pins "$name has no edge in the floorplan"
    continue
  }
  lassign $rule edge layers
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fail pins "$name has no pin"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set touches {}
      if {[$box xMin] == [$die xMin]} { lappend touches west }
      if {[$box xMax] == [$die xMax]} { lappend touches east }
      if {[$box yMin] == [$die yMin]} { lappend touches south }
      if {[$box yMax] == [$die yMax]} { lappend touches north }
      if {$edge ni $touches} {
        fail pins "$name is on the [expr {[llength $touches] ? [join $touches /] : {inside}}] edge, not the $edge"
      }
      if {$layer ni $layers} {
        fail pins "$name is on $layer, not [join $layers { or }]"
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail layers "pin $name is on $layer, above $::env(MAX_ROUTING_LAYER)"
      }
      # The core clock and reset must not sit over a row store.
      if {$name in {core_clk core_rst_n}} {
        foreach row_store $row_stores {
          set shadow [$row_store getBBox]
          if {[$box xMax] > [$shadow xMin] && [$box xMin] < [$shadow xMax]} {
            fail pins "$name lies over [plain [$row_store getName]]"
          }
        }
      }
    }
  }
  incr pins_checked
}
pass pins "$pins_checked ports checked for edge and layer"

# MACROS
# Row stores stand flush on the south core edge mirrored (MY, pins east),
# banks flipped (MX, pins west) less than one M4 pitch below the north core
# edge, and every macro pin lies on an M4 track.
set m4 [$tech findLayer M4]
set m4_tracks {}
set m4_grid [[$block findTrackGrid $m4] getGridY]
foreach y $m4_grid {
  dict set m4_tracks $y 1
}
set m4_pitch [expr {[lindex $m4_grid 1] - [lindex $m4_grid 0]}]

proc pin_side {macro} {
  set box [$macro getBBox]
  set sides {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} {
      dict set sides west 1
    } elseif {[$pin xMax] == [$box xMax]} {
      dict set sides east 1
    } else {
      dict set sides inside 1
    }
  }
  return [dict keys $sides]
}

foreach {kind list edge orient side} [list "row store" $row_stores south MY east "bank" $banks north MX west] {
  foreach macro $list {
    set name [plain [$macro getName]]
    set box [$macro getBBox]
    if {$edge eq "south" && [$box yMin] != [$core yMin]} {
      fail macros "$kind $name is not flush with the south core edge"
    }
    if {$edge eq "north" && ([$box yMax] > [$core yMax] || [$core yMax] - [$box yMax] >= $m4_pitch)} {
      fail macros "$kind $name is not within one M4 pitch below the north core edge"
    }
    if {[$macro getOrient] ne $orient} {
      fail macros "$kind $name is placed [$macro getOrient], not $orient"
    }
    if {[pin_side $macro] ne $side} {
      fail macros "$kind $name has its pins facing [join [pin_side $macro] /], not $side"
    }
    set off_track 0
    foreach iterm [$macro getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && ![dict exists $m4_tracks [[$iterm getBBox] yCenter]]} {
        incr off_track
      }
    }
    if {$off_track} {
      fail macros "$kind $name has $off_track pins off the M4 tracks"
    }
  }
}
if {[llength $row_stores] != [llength $banks] || [llength $row_stores] == 0} {
  fail macros "[llength $row_stores] row stores and [llength $banks] banks"
}
pass macros "[llength $row_stores] row stores and [llength $banks] banks checked"

# KEEP-OUTS
# A soft placement blockage must adjoin each macro's pin edge over its
# whole height.
set soft_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft_blockages [$blockage getBBox]
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  set side [pin_side $macro]
  set found 0
  foreach blockage $soft_blockages {
    if {[$blockage yMin] > [$box yMin] || [$blockage yMax] < [$box yMax]} {
      continue
    }
    if {($side eq "east" && [$blockage xMin] == [$box xMax]) || ($side eq "west" && [$blockage xMax] == [$box xMin])} {
      set found 1
    }
  }
  if {!$found} {
    fail keep-outs "no soft blockage in front of the pins of [plain [$macro getName]]"
  }
}
pass keep-outs "[llength $soft_blockages] soft blockages"

# TAPS
# Every row piece, as the rows are cut around the macros and their halos, has
# a tap flush with each of its ends. The floorplan inserts taps at its tapcell
# distance in a checkerboard, two distances apart along a row, so no site
# lies farther than one distance (25 um) from a tap in its own row. The bound
# is read from the floorplan script, which has no setting for it.
set floorplan_file [open [file join [file dirname [info script]] .. flow floorplan.tcl]]
set tap_distance ""
regexp {tapcell -distance ([0-9.]+)} [read $floorplan_file] -> tap_distance
close $floorplan_file

set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Channel pieces lie between a lane's row store and its bank, where the two overlap in height
set channels {}
foreach row_store $row_stores {
  if {![regexp {g_lane\\?\[([0-9]+)\\?\]} [$row_store getName] -> lane]} {
    continue
  }
  foreach bank $banks {
    if {[regexp [format {g_lane\\?\[%d\\?\]} $lane] [$bank getName]]} {
      dict set channels lane$lane [list [[$row_store getBBox] xMax] [[$bank getBBox] xMin]]
    }
  }
}

proc channel_of {box} {
  global channels
  dict for {lane span} $channels {
    lassign $span left right
    if {[$box xMin] >= $left && [$box xMax] <= $right} {
      return $lane
    }
  }
  return ""
}

if {$tap_distance eq ""} {
  fail taps "no tapcell distance found in the floorplan script"
} elseif {[llength [$block getRows]] == 0} {
  fail taps "the layout has no rows"
} else {
  set bound [expr {round($tap_distance * $dbu)}]
  set pieces 0
  set shortest ""
  set farthest 0.0
  set tap_faults {}
  set channel_pieces {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    incr pieces
    if {$shortest eq "" || [$box dx] < [lindex $shortest 0]} {
      set shortest [list [$box dx] [$row getName]]
    }
    set lane [channel_of $box]
    set place "x [um [$box xMin]] to [um [$box xMax]] um[expr {$lane eq {} ? {} : ", $lane channel"}]"
    set row_taps {}
    foreach tap [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}] {
      if {[lindex $tap 0] >= [$box xMin] && [lindex $tap 1] <= [$box xMax]} {
        lappend row_taps $tap
      }
    }
    set row_taps [lsort -integer -index 0 $row_taps]

    if {[llength $row_taps] == 0} {
      set reach [$box dx]
      lappend tap_faults "[$row getName] ($place) has no tap"
    } else {
      if {[lindex $row_taps 0 0] != [$box xMin]} {
        lappend tap_faults "[$row getName] ($place) has no tap flush at its west end"
      }
      if {[lindex $row_taps end 1] != [$box xMax]} {
        lappend tap_faults "[$row getName] ($place) has no tap flush at its east end"
      }
      set reach [expr {max([lindex $row_taps 0 0] - [$box xMin], [$box xMax] - [lindex $row_taps end 1])}]
      for {set index 1} {$index < [llength $row_taps]} {incr index} {
        set gap [expr {[lindex $row_taps $index 0] - [lindex $row_taps $index-1 1]}]
        set reach [expr {max($reach, $gap / 2.0)}]
      }
    }
    if {$reach > $bound} {
      lappend tap_faults "[$row getName] ($place) has sites [um $reach] um from a tap, beyond $tap_distance um"
    }
    set farthest [expr {max($farthest, $reach)}]
    if {$lane ne ""} {
      dict lappend channel_pieces $lane [list [$box dx] $reach]
    }
  }

  foreach fault [lrange $tap_faults 0 9] {
    fail taps $fault
  }
  if {[llength $tap_faults] > 10} {
    fail taps "[expr {[llength $tap_faults] - 10}] more faults of row pieces"
  }
  foreach lane [lsort [dict keys $channel_pieces]] {
    set lengths [lmap piece [dict get $channel_pieces $lane] {lindex $piece 0}]
    set reaches [lmap piece [dict get $channel_pieces $lane] {lindex $piece 1}]
    note taps [format "%s channel: %d row pieces of %s to %s um, sites at most %s um from a tap" $lane \
      [llength $lengths] [um [tcl::mathfunc::min {*}$lengths]] [um [tcl::mathfunc::max {*}$lengths]] \
      [um [tcl::mathfunc::max {*}$reaches]]]
  }
  if {[llength $tap_faults] == 0} {
    pass taps [format "%d row pieces, the shortest %s um (%s), each with taps at both ends and sites at most %s um from a tap (bound %s um)" \
      $pieces [um [lindex $shortest 0]] [lindex $shortest 1] [um $farthest] $tap_distance]
  }
}

# UNITS
# Every cell's unit comes from the flow's own rule, and each lane's column
# from its macros, from the west edge of its row store to the east edge of its
# bank. The DEF's regions are not read, so that a layout without fences is
# judged the same way.
source [file join [file dirname [info script]] .. flow units.tcl]
set units [cell_units $block]
set least_share 95.0

set centres {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || ![dict exists $units $name]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend centres [dict get $units $name] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[dict exists $centres none]} {
  note units "[llength [dict get $centres none]] cells belong to no unit and are not judged"
}

# Returns the share in percent of a unit's cells whose centre lies in the box,
# and the count of its cells.
proc share {unit x_min y_min x_max y_max} {
  global centres
  set cells [expr {[dict exists $centres $unit] ? [dict get $centres $unit] : {}}]
  set inside 0
  foreach centre $cells {
    lassign $centre x y
    if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
      incr inside
    }
  }
  set count [llength $cells]
  return [list [expr {$count ? 100.0 * $inside / $count : 0.0}] $count]
}

proc judge_share {rule unit percent count bound message} {
  if {$count == 0} {
    fail $rule "$unit has no cells"
  } elseif {$percent < $bound} {
    fail $rule "$message, under $bound%"
  } else {
    pass $rule $message
  }
}

set columns {}
foreach {kind list} [list row_store $row_stores bank $banks] {
  foreach macro $list {
    dict lappend columns [dict get $units [$macro getName]] $kind [$macro getBBox]
  }
}
foreach unit $::unit_names {
  if {![string match lane* $unit]} {
    continue
  }
  set macro_boxes [expr {[dict exists $columns $unit] ? [dict get $columns $unit] : {}}]
  if {[llength $macro_boxes] != 4 || ![dict exists $macro_boxes row_store] || ![dict exists $macro_boxes bank]} {
    fail lanes "$unit has no single row store and bank to give its column"
    continue
  }
  set left [[dict get $macro_boxes row_store] xMin]
  set right [[dict get $macro_boxes bank] xMax]
  if {$right <= $left} {
    fail lanes "$unit's bank ends at x [um $right] um, west of its row store at [um $left] um"
    continue
  }
  lassign [share $unit $left [$core yMin] $right [$core yMax]] percent count
  judge_share lanes $unit $percent $count $least_share \
    [format "%s has %.1f%% of its %d cells in its column (x %s to %s um)" $unit $percent $count [um $left] [um $right]]
}

# The ring unit belongs in the east strip, under the ring pins. Its status
# and read-back nets, about 130 of them, come from every lane, and the repair
# buffers along them stand in the columns and count for the ring, which they
# drive. Its bound is therefore 80% (94% in run r09, 91% in run r10).
set ring_share 80.0
set east_edge [tcl::mathfunc::max {*}[lmap macro $banks {[$macro getBBox] xMax}]]
set west_edge [tcl::mathfunc::min {*}[lmap macro $row_stores {[$macro getBBox] xMin}]]
lassign [share ring $east_edge [$core yMin] [$core xMax] [$core yMax]] percent count
judge_share ring ring $percent $count $ring_share \
  [format "%.1f%% of the %d ring cells in the east strip (x from %s um)" $percent $count [um $east_edge]]

# Every ring pin stands over the ring fence, the region of that name, and
# not only over the east strip, so that the ring's wires stay out of the lanes.
set ring_fence [$block findRegion ring]
set ring_boxes [expr {$ring_fence eq "NULL" ? {} : [$ring_fence getBoundaries]}]
if {[llength $ring_boxes] == 0} {
  fail ring "the layout has no ring fence"
} else {
  set fence_left [tcl::mathfunc::min {*}[lmap box $ring_boxes {$box xMin}]]
  set fence_right [tcl::mathfunc::max {*}[lmap box $ring_boxes {$box xMax}]]
  set fence_span "x [um $fence_left] to [um $fence_right] um"
  set ring_pins 0
  set ring_faults 0
  foreach bterm [$block getBTerms] {
    if {![string match ring_* [$bterm getName]]} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr ring_pins
        set layer [[$box getTechLayer] getName]
        if {[$box xMin] < $fence_left || [$box xMax] > $fence_right} {
          incr ring_faults
          fail ring "[$bterm getName] at x [um [$box xMin]] to [um [$box xMax]] um lies off the ring fence ($fence_span)"
        }
        if {$layer ne "M5"} {
          incr ring_faults
          fail ring "[$bterm getName] is on $layer, not M5"
        }
      }
    }
  }
  if {$ring_pins == 0} {
    fail ring "no ring pin is placed"
  } elseif {$ring_faults == 0} {
    pass ring "$ring_pins ring pins over the ring fence ($fence_span) on M5"
  }
}

# The strips' units are shown but not judged. The market-data bus's repair
# buffers stand along its whole length and count for the east unit, which
# they drive.
lassign [share west [$core xMin] [$core yMin] $west_edge [$core yMax]] percent count
note strips [format "west unit has %.1f%% of its %d cells in the west strip, not judged" $percent $count]
lassign [share east $east_edge [$core yMin] [$core xMax] [$core yMax]] percent count
note strips [format "east unit has %.1f%% of its %d cells in the east strip, not judged" $percent $count]

# SCAN CHAINS
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[set clock_pin [$inst findITerm CLK]] ne "NULL"} {
      set net [$clock_pin getNet]
    } elseif {[set input [single_input $inst]] ne ""} {
      set net [$input getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The next link of a chain: the SI pins and scan outputs that a net reaches,
# directly or through buffers and inverters.
proc chain_loads {net} {
  set loads {}
  set nets [list $net]
  for {set step 0} {$step < [llength $nets] && $step < 64} {incr step} {
    set current [lindex $nets $step]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend loads [list flop $inst]
      } elseif {![[$inst getMaster] isSequential] && [single_input $inst] ne ""} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $loads
}

set chained {}
set chain_count $::env(SCAN_CHAINS)
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set domain [expr {$chain < $::env(SCAN_CORE_CHAINS) ? "core_clk" : "ring_clk"}]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail chains "chain $chain has no scan input"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set ended 0
  while {!$ended} {
    set loads [chain_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] + [llength $ports] != 1} {
      fail chains "chain $chain forks or breaks after [expr {$last eq {} ? {its input} : [plain [$last getName]]}]"
      break
    }
    if {[llength $ports]} {
      set port [lindex $ports 0 1]
      if {$port ne "scan_out\[$chain\]"} {
        fail chains "chain $chain ends on $port"
      }
      if {$last ne "" && [string match *.meta_q* [$last getName]]} {
        fail chains "chain $chain ends on the synchronizer stage [plain [$last getName]]"
      }
      set ended 1
      break
    }
    set flop [lindex $flops 0 1]
    if {[dict exists $chained [$flop getName]]} {
      fail chains "chain $chain meets [plain [$flop getName]] a second time"
      break
    }
    dict set chained [$flop getName] $chain
    set clock [clock_root [[$flop findITerm CLK] getNet]]
    if {$clock ne $domain} {
      fail chains "chain $chain of $domain holds [plain [$flop getName]] of '$clock'"
    }
    if {$last ne "" && [string match *.meta_q* [$last getName]] \
        && [$flop getName] ne [string map {meta_q sync_q} [$last getName]]} {
      fail chains "chain $chain runs from the synchronizer stage [plain [$last getName]] to another flop"
    }
    set last $flop
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail chains "chain $chain breaks at [plain [$flop getName]]"
      break
    }
  }
  if {$ended} {
    pass chains "chain $chain: $length flops on $domain"
  }
}

set missed 0
foreach flop $scan_flops {
  if {![dict exists $chained [$flop getName]]} {
    incr missed
    if {$missed <= 5} {
      fail chains "[plain [$flop getName]] is in no chain"
    }
  }
}
if {$missed > 5} {
  fail chains "[expr {$missed - 5}] more scan flops are in no chain"
}
# A spare flop that the list names sits in a chain, and is judged above for
# its clock. Every other spare flop stays off the chains.
source [file join [file dirname [info script]] used_spares.tcl]
lassign [read_used_spares $block] used list_faults
foreach fault $list_faults {
  fail list $fault
}
foreach flop $spares {
  set name [$flop getName]
  if {![string match SDFH* [[$flop getMaster] getName]]} {
    continue
  }
  if {[dict exists $used $name] && ![dict exists $chained $name]} {
    fail chains "spare $name is listed but in no chain"
  } elseif {[dict exists $used $name]} {
    pass chains "spare $name is listed and in chain [dict get $chained $name]"
  } elseif {[dict exists $chained $name]} {
    fail chains "spare $name is in chain [dict get $chained $name] but not listed"
  }
}
foreach flop $plain_flops {
  fail chains "[plain [$flop getName]] is a [[$flop getMaster] getName], not a scan flop"
}

# VERDICT
if {$failures} {
  puts "floorplan_check: $failures failures in $def"
  exit 1
}
puts "floorplan_check: passed, $def"
exit 0
