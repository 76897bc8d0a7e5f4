# Breaks a good final DEF ($GOOD_DEF) once for every rule of the spare check
# and writes it to $BAD_DEF.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(GOOD_DEF)

set db [ord::get_db]
set block [ord::get_db_block]

proc spares {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "no spare cell matches $pattern"
  }
  return $found
}

proc fence_box {name} {
  return [lindex [[[ord::get_db_block] findRegion $name] getBoundaries] 0]
}

# A fixed cell must be freed to move, and is fixed again where it lands.
proc move_to {inst x y} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

# COUNT AND FENCE
# Lane 1's spares move by one column width into lane 0, and ring cluster 0
# is removed with its tie nets.
set shift [expr {[[fence_box lane0] xMin] - [[fence_box lane1] xMin]}]
foreach inst [spares spare_lane1_*] {
  lassign [$inst getLocation] x y
  move_to $inst [expr {$x + $shift}] $y
}
foreach inst [spares spare_ring_0_*] {
  odb::dbInst_destroy $inst
}
foreach name {spare_ring_0_hi spare_ring_0_lo} {
  odb::dbNet_destroy [$block findNet $name]
}

# SPREAD
# West's clusters are pressed into the lowest fifth of its fence.
set west [fence_box west]
foreach inst [spares spare_west_*] {
  lassign [$inst getLocation] x y
  set row_height [[$inst getMaster] getHeight]
  set low [expr {[$west yMin] + (($y - [$west yMin]) / 5 / $row_height) * $row_height}]
  move_to $inst $x $low
}

# CLUSTER
# Lane 2 cluster 0's inverter moves 20 um north, inside its fence.
set stray [lindex [spares spare_lane2_0_inv] 0]
lassign [$stray getLocation] x y
move_to $stray $x [expr {$y + 20 * [$block getDbUnitsPerMicron]}]

# CONNECTIONS
# West cluster 2's inverter drives its buffer, and east cluster 1's flop
# takes its clock from its low tie.
set net [odb::dbNet_create $block spare_west_2_link]
set buffer_input [[lindex [spares spare_west_2_buf] 0] findITerm A]
$buffer_input disconnect
$buffer_input connect $net
[[lindex [spares spare_west_2_inv] 0] findITerm Y] connect $net

set clock_pin [[lindex [spares spare_east_1_flop] 0] findITerm CLK]
$clock_pin disconnect
$clock_pin connect [$block findNet spare_east_1_lo]

# STATUS AND MASTER
# East cluster 1's NOR2 is left free to move, and ring cluster 1's XOR2 is
# swapped to LVT.
[lindex [spares spare_east_1_nor2] 0] setPlacementStatus PLACED
[lindex [spares spare_ring_1_xor2] 0] swapMaster [$db findMaster XOR2x1_ASAP7_75t_L]

write_def $::env(BAD_DEF)
