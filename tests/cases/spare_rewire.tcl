# Rewires one spare gate and one spare flop of a final DEF ($GOOD_DEF) as a
# metal-only fix would, and writes $REWIRED_DEF and $REWIRED_ODB. Nothing is
# routed again, since the checks read connectivity and placement.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(GOOD_DEF)

set block [ord::get_db_block]

proc find_spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "$name is not in the layout"
  }
  return $inst
}

proc distance {first second} {
  lassign [$first getLocation] x_first y_first
  lassign [$second getLocation] x_second y_second
  return [expr {hypot($x_first - $x_second, $y_first - $y_second)}]
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc single_input {inst} {
  set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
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

# Whether a net leads to a scan input or scan output through buffers and
# inverters.
proc reaches_chain {net depth} {
  if {$net eq "NULL" || $depth > 16} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return 1
    }
    if {![[$inst getMaster] isSequential] && [single_input $inst] ne ""} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [reaches_chain [$output getNet] [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

set gate [find_spare spare_lane0_3_nand2]
set flop [find_spare spare_lane0_3_flop]

# GATE
# The nearest two-input cell outside the spares gives its second input's net
# to the NAND2's A, and takes the NAND2's output on its first input. B stays
# on its high tie.
set sink ""
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![regexp {^(AND|OR|NAND|NOR|XOR|XNOR)2x} [[$inst getMaster] getName]]} {
    continue
  }
  if {$sink eq "" || [distance $inst $gate] < [distance $sink $gate]} {
    set sink $inst
  }
}
if {$sink eq ""} {
  error "no two-input cell found"
}
set sink_inputs [lmap iterm [$sink getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set gate_output [odb::dbNet_create $block rewire_gate_out]
move_pin [$gate findITerm A] [[lindex $sink_inputs 1] getNet]
move_pin [lindex $sink_inputs 0] $gate_output
[$gate findITerm Y] connect $gate_output

# FLOP
# The nearest chain flop of the spare's clock hands its link to the spare:
# the spare's SI takes that flop's QN, and the pin that started the link, a
# scan input or a buffer's input, moves to the spare's QN. SE joins that
# flop's scan enable, and D takes the gate's output.
set clock [clock_root [[$flop findITerm CLK] getNet]]
set before ""
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {$before ne "" && [distance $inst $flop] >= [distance $before $flop]} {
    continue
  }
  set output [[$inst findITerm QN] getNet]
  if {$output ne "NULL" && [llength [$output getBTerms]] == 0 && [reaches_chain $output 0]
      && [clock_root [[$inst findITerm CLK] getNet]] eq $clock} {
    set before $inst
  }
}
if {$before eq ""} {
  error "no chain flop on $clock found"
}

set link_net [[$before findITerm QN] getNet]
set link_pin ""
foreach iterm [$link_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set link_pin $iterm
  } elseif {![[$inst getMaster] isSequential] && [single_input $inst] ne ""} {
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [reaches_chain [$output getNet] 1]} {
        set link_pin $iterm
      }
    }
  }
}
if {$link_pin eq ""} {
  error "no link found after [$before getName]"
}
set flop_output [odb::dbNet_create $block rewire_flop_out]
move_pin [$flop findITerm SI] $link_net
move_pin $link_pin $flop_output
[$flop findITerm QN] connect $flop_output
move_pin [$flop findITerm SE] [[$before findITerm SE] getNet]
move_pin [$flop findITerm D] $gate_output

puts "Gate: [$gate getName] A on [[[$gate findITerm A] getNet] getName], Y to [$sink getName]/[[[lindex $sink_inputs 0] getMTerm] getName]"
puts "Flop: [$flop getName] on $clock after [$before getName], QN to [[$link_pin getInst] getName]/[[$link_pin getMTerm] getName]"
write_def $::env(REWIRED_DEF)
write_db $::env(REWIRED_ODB)
