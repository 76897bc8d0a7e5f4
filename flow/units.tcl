# UNITS
# Registers, clock gates and macros keep their RTL names, so their unit comes
# from the name. Unnamed logic and repair buffers take the unit of the cells
# that they drive.
set ::unit_names {west lane0 lane1 lane2 lane3 east ring}

set ::unit_patterns {
  {^g_lane\[([0-9])\]\.} lane
  {^u_md_pipe\.(stage1_|u_gate_stage1\.)} west
  {^(u_fill_fifo|u_dispatch)\.} west
  {^(u_md_pipe|u_requote_out)\.} east
  {^(u_ring_node|u_config_cdc|u_config_unit|u_core_rst\w*|u_ring_rst\w*)\.} ring
}

# Output ports pull their drivers to the edge that they leave from. Input
# ports give no vote, since the market-data bus and the controls enter on
# edges far from their loads.
set ::port_units {
  {^fill_} west
  {^md_out_} east
  {^rq_} east
  {^ring_(in|out)_} ring
}

proc named_unit {name} {
  set plain [string map {\\ {}} $name]
  foreach {pattern unit} $::unit_patterns {
    if {[regexp $pattern $plain -> lane]} {
      return [expr {$unit eq "lane" ? "lane$lane" : $unit}]
    }
  }
  return ""
}

proc port_unit {name} {
  foreach {pattern unit} $::port_units {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return none
}

proc is_physical {inst} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]
}

# The unit with most votes in a dictionary of counts, or "" where two or more
# units share the most.
proc clear_majority {counts} {
  set best ""
  set tied 0
  dict for {unit count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $unit
      set tied 0
    } elseif {$count == [dict get $counts $best]} {
      set tied 1
    }
  }
  return [expr {$tied ? "" : $best}]
}

proc add_counts {total counts} {
  dict for {unit count} $counts {
    dict incr total $unit $count
  }
  return $total
}

# Returns a dictionary from each standard cell's name to its unit. Cells on
# the clock network after the tree is built form the unit clock.
proc cell_units {block} {
  set units {}
  set loads {}
  set drivers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_physical $inst]} {
      continue
    }
    set name [$inst getName]
    set unit [named_unit $name]
    if {$unit ne ""} {
      dict set units $name $unit
      continue
    }
    if {[$master isBlock]} {
      error "macro $name belongs to no unit"
    }
    set outputs {}
    set inputs {}
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {[$net getSigType] eq "CLOCK"} {
          set clock 1
        }
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![is_physical [$load getInst]]} {
            lappend outputs [[$load getInst] getName]
          }
        }
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "OUTPUT"} {
            lappend outputs PORT:[port_unit [$bterm getName]]
          }
        }
      } elseif {[$iterm isInputSignal]} {
        foreach source [$net getITerms] {
          if {[$source isOutputSignal]} {
            lappend inputs [[$source getInst] getName]
          }
        }
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "INPUT"} {
            lappend inputs PORT:[port_unit [$bterm getName]]
          }
        }
      }
    }
    if {$clock} {
      dict set units $name clock
      continue
    }
    dict set loads $name $outputs
    dict set drivers $name $inputs
  }

  # Each unnamed cell counts the register and output pins of each unit that
  # its fan-out reaches through other unnamed cells, worked back from the
  # registers, so that a buffer changes no count. A cell takes the unit with
  # the most pins. A cell whose pins are split evenly between units (shared
  # logic that feeds every lane alike), or that reaches none (a scan output
  # buffer, say), takes the unit that most of its drivers have. What is left
  # goes to the first unit in the data flow among those it reaches.
  set reach {}
  set waiting {}
  set ready {}
  dict for {name ends} $loads {
    set open 0
    foreach end $ends {
      if {[dict exists $loads $end]} {
        incr open
      }
    }
    dict set waiting $name $open
    if {!$open} {
      lappend ready $name
    }
  }
  set users {}
  dict for {name ends} $loads {
    foreach end [lsort -unique $ends] {
      if {[dict exists $loads $end]} {
        dict lappend users $end $name
      }
    }
  }
  while {[llength $ready]} {
    set name [lindex $ready end]
    set ready [lrange $ready 0 end-1]
    set counts {}
    foreach end [dict get $loads $name] {
      if {[string match PORT:* $end]} {
        set unit [string range $end 5 end]
        if {$unit ne "none"} {
          dict incr counts $unit
        }
      } elseif {[dict exists $reach $end]} {
        set counts [add_counts $counts [dict get $reach $end]]
      } elseif {[dict exists $units $end] && [dict get $units $end] ni {none clock}} {
        dict incr counts [dict get $units $end]
      }
    }
    dict set reach $name $counts
    if {[dict exists $users $name]} {
      foreach user [dict get $users $name] {
        set open [expr {[dict get $waiting $user] - [llength [lsearch -all -exact [dict get $loads $user] $name]]}]
        dict set waiting $user $open
        if {!$open} {
          lappend ready $user
        }
      }
    }
  }

  set pending {}
  dict for {name ends} $loads {
    set unit [expr {[dict exists $reach $name] ? [clear_majority [dict get $reach $name]] : ""}]
    if {$unit ne ""} {
      dict set units $name $unit
    } else {
      lappend pending $name
    }
  }
  while {[llength $pending]} {
    set settled {}
    foreach name $pending {
      set counts {}
      foreach end [dict get $drivers $name] {
        if {[string match PORT:* $end]} {
          set unit [string range $end 5 end]
        } elseif {[dict exists $units $end]} {
          set unit [dict get $units $end]
        } else {
          continue
        }
        if {$unit ni {none clock}} {
          dict incr counts $unit
        }
      }
      set unit [clear_majority $counts]
      if {$unit ne ""} {
        dict set settled $name $unit
      }
    }
    if {![dict size $settled]} {
      break
    }
    set units [dict merge $units $settled]
    set pending [lmap name $pending {expr {[dict exists $settled $name] ? [continue] : $name}}]
  }
  foreach name $pending {
    set counts [expr {[dict exists $reach $name] ? [dict get $reach $name] : {}}]
    set most [expr {[dict size $counts] ? [tcl::mathfunc::max {*}[dict values $counts]] : 0}]
    foreach unit $::unit_names {
      if {$most && [dict exists $counts $unit] && [dict get $counts $unit] == $most} {
        dict set units $name $unit
        break
      }
    }
  }
  set pending [lmap name $pending {expr {[dict exists $units $name] ? [continue] : $name}}]
  foreach name $pending {
    dict set units $name none
  }
  return $units
}
