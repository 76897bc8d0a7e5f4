set_thread_count $::env(NUM_CORES)

proc read_physical_libraries {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

# Every stage times at the slow corner
proc read_timing_libraries {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

proc load_stage {name} {
  read_timing_libraries
  read_db [file join $::env(RESULTS_DIR) $name.odb]
  read_sdc $::env(SDC_FILE)
  source $::env(SET_RC_TCL)
}

proc save_stage {name} {
  write_db [file join $::env(RESULTS_DIR) $name.odb]
  write_def [file join $::env(RESULTS_DIR) $name.def]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# FENCES
# The fences hold the cells that were assigned to their units at the
# floorplan, and together they cover the core. A cell that the tree or repair
# adds later joins the fence that it stands in, or the nearest one where it
# stands in none (a buffer at a pin), so that legalization never drags it
# across the die.
proc join_fences {} {
  set block [ord::get_db_block]
  set fences {}
  foreach group [$block getGroups] {
    if {[regexp {^(west|lane[0-9]+|east|ring)$} [$group getName]]} {
      dict set fences $group [[$group getRegion] getBoundaries]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] ||
        [$inst getPlacementStatus] ni {PLACED LOCKED}} {
      continue
    }
    set current [$inst getGroup]
    if {$current ne "NULL" && ![dict exists $fences $current]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    dict for {group boxes} $fences {
      foreach fence_box $boxes {
        set dx [expr {max([$fence_box xMin] - $x, 0, $x - [$fence_box xMax] + 1)}]
        set dy [expr {max([$fence_box yMin] - $y, 0, $y - [$fence_box yMax] + 1)}]
        if {$nearest eq "" || $dx + $dy < $distance} {
          set nearest $group
          set distance [expr {$dx + $dy}]
        }
      }
    }
    if {$nearest ne $current} {
      if {$current ne "NULL"} {
        $current removeInst $inst
      }
      $nearest addInst $inst
      incr joined
    }
  }
  puts "Fences: $joined cells joined the fence that they stand in or nearest to"
}

# The tree builder finds no room for its buffers inside fences, so the
# fences are lifted while the tree is built and set again before
# legalization, with the cells that they held.
proc lift_fences {} {
  set block [ord::get_db_block]
  set record {}
  foreach group [$block getGroups] {
    if {![regexp {^(west|lane[0-9]+|east|ring)$} [$group getName]]} {
      continue
    }
    set region [$group getRegion]
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    set members [lmap inst [$group getInsts] {$inst getName}]
    lappend record [list [$group getName] $boxes $members]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  return $record
}

proc restore_fences {record} {
  set block [ord::get_db_block]
  foreach fence $record {
    lassign $fence name boxes members
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
      odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
    foreach member $members {
      set inst [$block findInst $member]
      if {$inst ne "NULL"} {
        $group addInst $inst
      }
    }
  }
}
