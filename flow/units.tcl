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

# The unit that most ends vote for, ties going to the unit that comes first
# in the data flow.
proc majority {counts} {
  set best ""
  foreach unit $::unit_names {
    if {[dict exists $counts $unit] && ($best eq "" || [dict get $counts $unit] > [dict get $counts $best])} {
      set best $unit
    }
  }
  return $best
}

proc vote {ends units} {
  set counts {}
  set known 0
  foreach end $ends {
    if {[string match PORT:* $end]} {
      incr known
      set unit [string range $end 5 end]
    } elseif {[dict exists $units $end]} {
      incr known
      set unit [dict get $units $end]
    } else {
      continue
    }
    if {$unit ne "none" && $unit ne "clock"} {
      dict incr counts $unit
    }
  }
  return [list $known [majority $counts]]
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

  # A cell whose loads all have a unit is settled first, so that a shared
  # cone is split by its real fan-out. What drives nothing with a unit (a
  # scan output buffer, say) takes the unit of its drivers.
  set pending [dict keys $loads]
  while {[llength $pending]} {
    set settled {}
    foreach complete {1 0} {
      foreach name $pending {
        set ends [dict get $loads $name]
        lassign [vote $ends $units] known unit
        if {$complete && $known < [llength $ends]} {
          continue
        }
        if {$unit ne ""} {
          dict set settled $name $unit
        }
      }
      if {[dict size $settled]} {
        break
      }
    }
    if {![dict size $settled]} {
      foreach name $pending {
        lassign [vote [dict get $drivers $name] $units] known unit
        if {$unit ne ""} {
          dict set settled $name $unit
        }
      }
    }
    if {![dict size $settled]} {
      break
    }
    set units [dict merge $units $settled]
    set pending [lmap name $pending {expr {[dict exists $settled $name] ? [continue] : $name}}]
  }
  foreach name $pending {
    dict set units $name none
  }
  return $units
}
