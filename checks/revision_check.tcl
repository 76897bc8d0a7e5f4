set failures 0

proc fail {rule message} {
  global failures
  incr failures
  puts "revision_check: FAIL $rule: $message"
}

proc verdict {} {
  global failures def value
  if {$failures} {
    puts "REVISION CHECK FAIL: $failures failures in $def"
    exit 1
  }
  puts "REVISION CHECK PASS value $value"
  exit 0
}

# INPUTS
set def [expr {[info exists ::env(REVISION_DEF)] ? $::env(REVISION_DEF) : [file join $::env(RESULTS_DIR) $::env(FINAL_STAGE).def]}]
if {![file readable $def]} {
  fail input "$def cannot be read"
}
set value [expr {[info exists ::env(LAYOUT_REVISION)] ? $::env(LAYOUT_REVISION) : ""}]
if {![string is digit -strict $value] || [scan $value %d] > 15} {
  fail input "LAYOUT_REVISION '$value' is not a value from 0 to 15"
}
if {$failures} {
  verdict
}
set value [scan $value %d]

# REVISION RANGES
# A range is the base revision and the span of the layout's metal-only fixes above it ("2 9-15").
# Both layouts share the base, and their spans must not meet.
proc read_range {name} {
  set text [expr {[info exists ::env($name)] ? $::env($name) : ""}]
  if {![regexp {^\s*([0-9]+)\s+([0-9]+)-([0-9]+)\s*$} $text -> base low high]
      || [scan $low %d] <= [scan $base %d] || [scan $high %d] < [scan $low %d] || [scan $high %d] > 15} {
    fail range "$name '$text' is not a base revision and a span of fixes above it up to 15 (such as '2 9-15')"
    return {}
  }
  return [list [scan $base %d] [scan $low %d] [scan $high %d]]
}

set range [read_range REVISION_RANGE]
set other_range [read_range OTHER_REVISION_RANGE]
if {[llength $range]} {
  lassign $range base low high
  if {$value != $base && ($value < $low || $value > $high)} {
    fail range "LAYOUT_REVISION $value lies outside REVISION_RANGE '$::env(REVISION_RANGE)'"
  }
}
if {[llength $range] && [llength $other_range]} {
  lassign $other_range other_base other_low other_high
  if {$other_base != $base} {
    fail range "REVISION_RANGE has the base revision $base, OTHER_REVISION_RANGE $other_base"
  }
  if {$low <= $other_high && $other_low <= $high} {
    fail range "REVISION_RANGE '$::env(REVISION_RANGE)' and OTHER_REVISION_RANGE '$::env(OTHER_REVISION_RANGE)'\
      share revisions [expr {max($low, $other_low)}] to [expr {min($high, $other_high)}]"
  }
  puts "revision_check: range $::env(REVISION_RANGE), the other layout's $::env(OTHER_REVISION_RANGE)"
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]

# REVISION REGISTERS
# Synthesis appends its own suffix to a register's name, and the scan swap keeps it.
set bits {16 17 18 19}
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_config_unit\.value_q\\\[(1[6-9])\\\](\$_[A-Z0-9_]+_)?$} [$inst getName] -> bit]} {
    dict lappend registers $bit $inst
  }
}
foreach bit $bits {
  if {![dict exists $registers $bit]} {
    fail register "u_config_unit.value_q\[$bit\] is not in the layout"
  } elseif {[llength [dict get $registers $bit]] > 1} {
    fail register "u_config_unit.value_q\[$bit\] is held by [llength [dict get $registers $bit]] cells"
  }
}
set data_pins {}
dict for {bit insts} $registers {
  foreach inst $insts {
    dict set data_pins "[$inst getName]/D" $bit
  }
}

# A clock pin or a macro ends the trace, also where the master is not marked sequential.
proc register_like {inst} {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master isSequential]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# The revision bits whose register data input a load pin reaches, through combinational cells only
proc bits_reached {iterm} {
  global data_pins
  set reached {}
  set visited {}
  set pending [list $iterm]
  while {[llength $pending]} {
    set pending [lassign $pending pin]
    set inst [$pin getInst]
    if {[register_like $inst]} {
      set name "[$inst getName]/[[$pin getMTerm] getName]"
      if {[dict exists $data_pins $name] && [dict get $data_pins $name] ni $reached} {
        lappend reached [dict get $data_pins $name]
      }
      continue
    }
    if {[dict exists $visited [$inst getName]]} {
      continue
    }
    dict set visited [$inst getName] 1
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend pending $load
        }
      }
    }
  }
  return [lsort -integer $reached]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# TIE CELLS
# Each tie cell stands fixed in the ring fence, and its net holds only the revision's bit pins.
set fence [$block findRegion ring]
if {$fence eq "NULL"} {
  fail fence "the layout has no ring fence"
}
set ties [dict create \
  high [list u_config_unit.u_revision.u_tie_high {*}$::env(TIEHI_CELL_AND_PORT)] \
  low [list u_config_unit.u_revision.u_tie_low {*}$::env(TIELO_CELL_AND_PORT)]]
set pins {}
set tie_nets {}
dict for {level tie} $ties {
  lassign $tie name master port
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail tie "$name is not in the layout"
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    fail tie "$name is a [[$inst getMaster] getName], not a $master"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail tie "$name is [$inst getPlacementStatus], not fixed"
  }
  if {$fence ne "NULL"} {
    set group [$inst getGroup]
    set box [$inst getBBox]
    set inside 0
    foreach boundary [$fence getBoundaries] {
      if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] \
          && [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
        set inside 1
      }
    }
    if {$group eq "NULL" || [$group getName] ne "ring"} {
      fail fence "$name is not in the ring group"
    } elseif {!$inside} {
      fail fence "$name stands outside the ring fence"
    }
  }

  set output [$inst findITerm $port]
  if {$output eq "NULL"} {
    fail net "$name has no pin $port"
    continue
  }
  set net [$output getNet]
  if {$net eq "NULL"} {
    fail net "$name/$port is unconnected"
    continue
  }
  if {[dict exists $tie_nets [$net getName]]} {
    fail net "both tie cells drive [$net getName]"
    continue
  }
  dict set tie_nets [$net getName] $level
  foreach bterm [$net getBTerms] {
    fail net "the tie-$level net [$net getName] reaches the port [$bterm getName]"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    if {![$iterm isInputSignal]} {
      fail net "the tie-$level net [$net getName] is also driven by [pin_name $iterm]"
      continue
    }
    set reached [bits_reached $iterm]
    if {[llength $reached] == 0} {
      fail net "the tie-$level net [$net getName] carries [pin_name $iterm], which reaches no revision register"
    } elseif {[llength $reached] > 1} {
      fail shared "[pin_name $iterm] on the tie-$level net reaches value_q\[[join $reached {], value_q[}]\]"
    } else {
      dict lappend pins [lindex $reached 0] [list $level [$net getName] $iterm]
    }
  }
}

# BITS
set found 0
set resolved 0
foreach bit $bits {
  set wanted [expr {($value >> ($bit - 16)) & 1 ? "high" : "low"}]
  if {![dict exists $pins $bit]} {
    fail bit "bit $bit has no load pin on either tie net"
    continue
  }
  if {[llength [dict get $pins $bit]] > 1} {
    set names [lmap pin [dict get $pins $bit] {pin_name [lindex $pin 2]}]
    fail bit "bit $bit has [llength $names] load pins ([join $names {, }])"
    continue
  }
  lassign [lindex [dict get $pins $bit] 0] level net iterm
  incr resolved
  set register [lindex [dict get $registers $bit] 0]
  puts [format "revision_check: bit %d  tie-%-4s  net %-10s  pin %-16s  reaches %s" \
    $bit $level $net [pin_name $iterm] [$register getName]]
  if {$level eq "high"} {
    set found [expr {$found | (1 << ($bit - 16))}]
  }
  if {$level ne $wanted} {
    fail bit "bit $bit is on the tie-$level net, revision $value wants it on the tie-$wanted net"
  }
}
if {$resolved == [llength $bits] && $found != $value} {
  fail value "the layout holds revision $found, LAYOUT_REVISION is $value"
}
verdict
