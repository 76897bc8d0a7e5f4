read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(GOOD_DEF)

set db [ord::get_db]
set block [ord::get_db_block]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "$name is not in $::env(GOOD_DEF)"
  }
  return $inst
}

set tie_high [find_inst u_config_unit.u_revision.u_tie_high]
set tie_low [find_inst u_config_unit.u_revision.u_tie_low]
set high_port [lindex $::env(TIEHI_CELL_AND_PORT) 1]
set low_port [lindex $::env(TIELO_CELL_AND_PORT) 1]
set high_net [[$tie_high findITerm $high_port] getNet]
set low_net [[$tie_low findITerm $low_port] getNet]

# LOAD PINS
# The loads of both tie nets in order of name, so that each case takes another bit.
set loads {}
foreach net [list $high_net $low_net] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm $net]
    }
  }
}
set loads [lsort -index 0 $loads]
if {[llength $loads] < 3} {
  error "the tie nets have [llength $loads] load pins, the cases need three"
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# CASES
switch $::env(REVISION_CASE) {
  moved {
    lassign [lindex $loads 0] name iterm net
    set other [expr {$net eq $high_net ? $low_net : $high_net}]
    move_pin $iterm $other
    puts "Moved $name from [$net getName] to [$other getName]"
  }
  open {
    lassign [lindex $loads 1] name iterm net
    $iterm disconnect
    puts "Left $name open"
  }
  tied {
    lassign [lindex $loads 2] name iterm net
    lassign [expr {$net eq $high_net ? [list $tie_high $high_port] : [list $tie_low $low_port]}] old_tie port
    set master [$old_tie getMaster]
    set tie [odb::dbInst_create $block $master revision_bad_tie]
    lassign [[$iterm getInst] getLocation] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block revision_bad_tie_net]
    [$tie findITerm $port] connect $tie_net
    move_pin $iterm $tie_net
    puts "Tied $name to a new [$master getName]"
  }
  removed {
    odb::dbInst_destroy $tie_low
    puts "Removed u_config_unit.u_revision.u_tie_low"
  }
  replaced {
    set master [$db findMaster TIEHIx1_ASAP7_75t_L]
    $tie_high swapMaster $master
    puts "Replaced u_config_unit.u_revision.u_tie_high by a TIEHIx1_ASAP7_75t_L"
  }
  foreign {
    set iterm [[find_inst spare_ring_0_nand2] findITerm A]
    move_pin $iterm $high_net
    puts "Moved spare_ring_0_nand2/A to [$high_net getName]"
  }
  shared {
    set data18 [[find_inst {u_config_unit.value_q\[18\]$_DFF_P_}] findITerm D]
    set data19 [[find_inst {u_config_unit.value_q\[19\]$_DFF_P_}] findITerm D]
    move_pin $data19 [$data18 getNet]
    puts "Moved value_q\[19\]/D to [[$data18 getNet] getName]"
  }
  fence {
    set lane [lindex [[$block findRegion lane3] getBoundaries] 0]
    $tie_high setPlacementStatus PLACED
    $tie_high setLocation [expr {([$lane xMin] + [$lane xMax]) / 2}] [[$tie_high getBBox] yMin]
    puts "Moved u_config_unit.u_revision.u_tie_high into lane3, unfixed"
  }
  default {
    error "no case '$::env(REVISION_CASE)'"
  }
}

write_def $::env(BAD_DEF)
