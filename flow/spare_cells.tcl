set block [ord::get_db_block]
set db [ord::get_db]

set spare_flop [$db findMaster $::env(SPARE_FLOP)]
set spare_gates [lmap name $::env(SPARE_GATES) {$db findMaster $name}]
lassign $::env(TIEHI_CELL_AND_PORT) tie_high_cell tie_high_port
lassign $::env(TIELO_CELL_AND_PORT) tie_low_cell tie_low_port
set tie_high [$db findMaster $tie_high_cell]
set tie_low [$db findMaster $tie_low_cell]
foreach master [list $spare_flop {*}$spare_gates $tie_high $tie_low] name [list $::env(SPARE_FLOP) {*}$::env(SPARE_GATES) $tie_high_cell $tie_low_cell] {
  if {$master eq "NULL"} {
    error "spare cell $name is not in the libraries"
  }
}

# Each input is tied so that it does not control the output: high within
# an AND term, low within an OR term, and the second term of a two-level
# cell so that it lets the first through. A fix that uses fewer inputs than
# the cell has then rewires only those it uses. Pins not named here are tied
# low.
set tied_high {NAND2 {A B} AOI21 {A1 A2} OAI21 {B} AO22 {A1 A2} AOI22 {A1 A2} OAI22 {B1 B2}}

proc spare_kind {master} {
  regexp {^([A-Z0-9]+?)x[0-9]} [$master getName] -> kind
  return $kind
}

# CLOCKS BY FENCE
# A register's clock is the port that its clock pin leads back to, through
# clock gates and buffers.
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[set clock_pin [$inst findITerm CLK]] ne "NULL"} {
      set net [$clock_pin getNet]
      continue
    }
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set fences {}
foreach group [$block getGroups] {
  if {![regexp {^(west|lane[0-9]+|east|ring)$} [$group getName]]} {
    continue
  }
  set registers {}
  foreach inst [$group getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set port [clock_port [[$inst findITerm CLK] getNet]]
      if {$port eq ""} {
        error "register [$inst getName] has a clock from no port"
      }
      dict incr registers $port
    }
  }
  dict set fences [$group getName] [list $group [llength [$group getInsts]] $registers]
}

# CLUSTERS BY FENCE
# One cluster for every SPARE_CLUSTER_CELLS cells of a fence, and at least
# one for each clock of its registers. The flops are shared among the clocks
# by their register counts, highest quotient first.
set plan {}
dict for {name fence} $fences {
  lassign $fence group cells registers
  set clusters [expr {max(1, round(double($cells) / $::env(SPARE_CLUSTER_CELLS)), [dict size $registers])}]
  set flops {}
  foreach port [dict keys $registers] {
    dict set flops $port 1
  }
  for {set index [dict size $registers]} {$index < $clusters} {incr index} {
    set best ""
    dict for {port count} $registers {
      set quotient [expr {double($count) / ([dict get $flops $port] + 1)}]
      if {$best eq "" || $quotient > $best_quotient} {
        set best $port
        set best_quotient $quotient
      }
    }
    dict incr flops $best
  }
  dict set plan $name [list $cells $clusters $flops]
}

# ROOM
# Free row area in bins of eight rows square, from the rows less the cells as
# global placement left them. Soft blockages keep their room for hold repair,
# so they count as full.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bin [expr {$::env(SPARE_BIN_ROWS) * $row_height}]
set columns [expr {([$core dx] + $bin - 1) / $bin}]
set bin_rows [expr {([$core dy] + $bin - 1) / $bin}]
set free [lrepeat [expr {$columns * $bin_rows}] 0.0]

proc bin_index {x y} {
  global core bin columns bin_rows
  set column [expr {min($columns - 1, max(0, ($x - [$core xMin]) / $bin))}]
  set row [expr {min($bin_rows - 1, max(0, ($y - [$core yMin]) / $bin))}]
  return [expr {$row * $columns + $column}]
}

proc add_area {x_min y_min x_max y_max sign} {
  global core bin columns free
  set first_column [expr {max(0, ($x_min - [$core xMin]) / $bin)}]
  set last_column [expr {min($columns - 1, ($x_max - 1 - [$core xMin]) / $bin)}]
  set first_row [expr {max(0, ($y_min - [$core yMin]) / $bin)}]
  set last_row [expr {min([llength $free] / $columns - 1, ($y_max - 1 - [$core yMin]) / $bin)}]
  for {set row $first_row} {$row <= $last_row} {incr row} {
    set bin_bottom [expr {[$core yMin] + $row * $bin}]
    set dy [expr {min($y_max, $bin_bottom + $bin) - max($y_min, $bin_bottom)}]
    for {set column $first_column} {$column <= $last_column} {incr column} {
      set bin_left [expr {[$core xMin] + $column * $bin}]
      set dx [expr {min($x_max, $bin_left + $bin) - max($x_min, $bin_left)}]
      if {$dx > 0 && $dy > 0} {
        set index [expr {$row * $columns + $column}]
        lset free $index [expr {[lindex $free $index] + $sign * double($dx) * $dy}]
      }
    }
  }
}

foreach row [$block getRows] {
  set box [$row getBBox]
  add_area [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  set index [bin_index [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  lset free $index [expr {[lindex $free $index] - double([$box dx]) * [$box dy]}]
}
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  for {set y [$box yMin]} {$y < [$box yMax] + $bin} {incr y $bin} {
    for {set x [$box xMin]} {$x < [$box xMax] + $bin} {incr x $bin} {
      dict set blocked [bin_index [expr {min($x, [$box xMax] - 1)}] [expr {min($y, [$box yMax] - 1)}]] 1
    }
  }
}

# A spot is the centre of a bin whose eight neighbours also lie in the fence,
# in rows and clear of blockages. Its room is the free area of all nine.
proc spot_room {column row boxes} {
  global core bin columns bin_rows free blocked
  set room 0.0
  for {set j [expr {$row - 1}]} {$j <= $row + 1} {incr j} {
    for {set i [expr {$column - 1}]} {$i <= $column + 1} {incr i} {
      if {$i < 0 || $j < 0 || $i >= $columns || $j >= $bin_rows} {
        return ""
      }
      set x_min [expr {[$core xMin] + $i * $bin}]
      set y_min [expr {[$core yMin] + $j * $bin}]
      set inside 0
      foreach box $boxes {
        if {$x_min >= [$box xMin] && $y_min >= [$box yMin] && $x_min + $bin <= [$box xMax] && $y_min + $bin <= [$box yMax]} {
          set inside 1
        }
      }
      set index [expr {$j * $columns + $i}]
      if {!$inside || [dict exists $blocked $index] || [lindex $free $index] <= 0} {
        return ""
      }
      set room [expr {$room + [lindex $free $index]}]
    }
  }
  return $room
}

# SPOTS
# The fence's outline is cut into a grid of tiles of about its own shape,
# finer until enough of them have room, and the clusters take tiles spread
# evenly along a serpentine through those. The macros take much of a lane's
# column and leave some tiles without rows. A cluster stands at the roomiest
# spot in the middle half of its tile, or else of the whole tile, at least
# twice SPARE_SPACING from the clusters placed before it where it can and at
# least SPARE_SPACING where it cannot, since legalization moves it a little.
proc roomiest_spot {boxes left bottom right top taken apart} {
  global core bin
  set best ""
  for {set column [expr {int(($left - [$core xMin]) / $bin)}]} {[$core xMin] + $column * $bin <= $right} {incr column} {
    for {set row [expr {int(($bottom - [$core yMin]) / $bin)}]} {[$core yMin] + $row * $bin <= $top} {incr row} {
      set x [expr {[$core xMin] + $column * $bin + $bin / 2}]
      set y [expr {[$core yMin] + $row * $bin + $bin / 2}]
      if {$x < $left || $x > $right || $y < $bottom || $y > $top} {
        continue
      }
      set near 0
      foreach spot $taken {
        if {hypot($x - [lindex $spot 0], $y - [lindex $spot 1]) < $apart} {
          set near 1
        }
      }
      set room [spot_room $column $row $boxes]
      if {!$near && $room ne "" && ($best eq "" || $room > $best_room)} {
        set best [list $x $y]
        set best_room $room
      }
    }
  }
  return $best
}

proc cluster_spots {region count} {
  set boxes [$region getBoundaries]
  set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set width [expr {double($x_max - $x_min)}]
  set height [expr {double($y_max - $y_min)}]

  set tiles {}
  for {set scale 1.0} {[llength $tiles] < $count && $scale < 8} {set scale [expr {$scale * 1.25}]} {
    set tile_columns [expr {max(1, round($scale * sqrt($count * $width / $height)))}]
    set tile_rows [expr {max(1, round($scale * sqrt($count * $height / $width)))}]
    set tile_width [expr {$width / $tile_columns}]
    set tile_height [expr {$height / $tile_rows}]
    set tiles {}
    for {set row 0} {$row < $tile_rows} {incr row} {
      for {set step 0} {$step < $tile_columns} {incr step} {
        set column [expr {$row % 2 ? $tile_columns - 1 - $step : $step}]
        set left [expr {$x_min + $column * $tile_width}]
        set bottom [expr {$y_min + $row * $tile_height}]
        set tile [list $left $bottom [expr {$left + $tile_width}] [expr {$bottom + $tile_height}]]
        if {[roomiest_spot $boxes {*}$tile {} 0] ne ""} {
          lappend tiles $tile
        }
      }
    }
  }
  if {[llength $tiles] < $count} {
    error "no room for $count spare clusters in [$region getName]"
  }

  set spacing [dbu $::env(SPARE_SPACING)]
  set spots {}
  for {set cluster 0} {$cluster < $count} {incr cluster} {
    lassign [lindex $tiles [expr {int(($cluster + 0.5) * [llength $tiles] / $count)}]] left bottom right top
    set margin_x [expr {($right - $left) / 4}]
    set margin_y [expr {($top - $bottom) / 4}]
    set spot ""
    foreach apart [list [expr {2 * $spacing}] $spacing] {
      foreach part {1 0} {
        set spot [roomiest_spot $boxes [expr {$left + $part * $margin_x}] [expr {$bottom + $part * $margin_y}] \
          [expr {$right - $part * $margin_x}] [expr {$top - $part * $margin_y}] $spots $apart]
        if {$spot ne ""} {
          break
        }
      }
      if {$spot ne ""} {
        break
      }
    }
    # In a narrow column a tile's spots can all lie within SPARE_SPACING of the clusters before
    # it, and the cluster then takes the roomiest spot of the whole fence that is clear of them.
    if {$spot eq ""} {
      set spot [roomiest_spot $boxes $x_min $y_min $x_max $y_max $spots $spacing]
    }
    if {$spot eq ""} {
      error "no spot for spare cluster $cluster of [$region getName] clear of the others"
    }
    lappend spots $spot
  }
  return $spots
}

# CLUSTERS
# Each cluster is one flop and the gate mix, with a high and a low tie, laid
# out over two rows around its spot. Legalization takes them with the rest
# of the stage, inside their fence.
proc add_spare {group name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $group addInst $inst
  return $inst
}

proc tie_net {name tie port} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  [$tie findITerm $port] connect $net
  return $net
}

set spares {}
set report [open [file join $::env(REPORTS_DIR) 7_dpl_spares.rpt] w]
puts $report "Spare clusters: one for every $::env(SPARE_CLUSTER_CELLS) cells of a fence"
puts $report [format "%-6s %6s %9s  %s" fence cells clusters "flops by clock"]
dict for {name fence} $fences {
  lassign $fence group
  lassign [dict get $plan $name] cells clusters flops
  puts $report [format "%-6s %6d %9d  %s" $name $cells $clusters $flops]
  set clocks {}
  set remaining $flops
  while {[llength $clocks] < $clusters} {
    dict for {port count} $remaining {
      if {$count > 0} {
        lappend clocks $port
        dict incr remaining $port -1
      }
    }
  }
  set cluster 0
  foreach spot [cluster_spots [$group getRegion] $clusters] clock $clocks {
    lassign $spot x y
    set prefix spare_${name}_$cluster
    set members [list [list flop $spare_flop]]
    foreach master $spare_gates {
      lappend members [list [string tolower [spare_kind $master]] $master]
    }
    lappend members [list tiehi $tie_high] [list tielo $tie_low]

    set width 0
    foreach member $members {
      incr width [[lindex $member 1] getWidth]
    }
    set left [expr {$x - $width / 4}]
    set offsets {0 0}
    set insts {}
    foreach member $members {
      lassign $member kind master
      set line [expr {[dict size $insts] % 2}]
      set inst [add_spare $group ${prefix}_$kind $master [expr {$left + [lindex $offsets $line]}] \
        [expr {$y - $row_height + $line * $row_height}]]
      lset offsets $line [expr {[lindex $offsets $line] + [$master getWidth]}]
      dict set insts $kind $inst
    }

    set high [tie_net ${prefix}_hi [dict get $insts tiehi] $tie_high_port]
    set low [tie_net ${prefix}_lo [dict get $insts tielo] $tie_low_port]
    dict for {kind inst} $insts {
      if {$kind in {tiehi tielo}} {
        continue
      }
      set family [spare_kind [$inst getMaster]]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$kind eq "flop" && $pin eq "CLK"} {
          $iterm connect [[$block findBTerm $clock] getNet]
        } elseif {[dict exists $tied_high $family] && $pin in [dict get $tied_high $family]} {
          $iterm connect $high
        } else {
          $iterm connect $low
        }
      }
    }
    lappend spares {*}[dict values $insts]
    incr cluster
  }
}
close $report
global_connect
puts "Spare cells: [llength $spares] in [dict size $fences] fences"

# The gates, ties and tie nets are kept from repair. The flops are not,
# because the tree builder must hang their clock pins on its leaves.
foreach inst $spares {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}

proc lock_spare_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      incr count
    }
  }
  puts "Spare cells locked: $count"
}
