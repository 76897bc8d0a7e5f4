source [file join [file dirname [info script]] common.tcl]

load_stage 3_pdn

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE AND TIE
# Scan inputs are tied low until the chains are stitched after global
# placement. Repair must leave the tie net alone, since it goes away then.
set scan_enable [[$block findBTerm scan_en] getNet]
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_port
set tie [odb::dbInst_create $block [$db findMaster $tie_cell] scan_in_tie]
set tie_net [odb::dbNet_create $block scan_in_tie]
[$tie findITerm $tie_port] connect $tie_net

# Fences cover the whole core, and a cell of none finds no row, so the tie
# is placed in the west fence until stitching removes it.
[$block findGroup west] addInst $tie

# SWAP
# Each DFFHQN becomes the SDFH of the same drive, which keeps D, CLK and QN.
# The cells differ in pin count, so the scan flop is a new instance that
# takes over the old one's nets, group and name.
set swapped 0
set added_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQN(x[0-9]+_.*)$} [$master getName] -> suffix]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
      error "register [$inst getName] is a [$master getName], which has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  set scan_master [$db findMaster SDFH$suffix]
  set scan_flop [odb::dbInst_create $block $scan_master $name.scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
  set added_area [expr {$added_area + [microns [$scan_master getWidth]] * [microns [$scan_master getHeight]] \
    - [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
$tie_net setDoNotTouch 1
global_connect
puts [format "Scan swap: %d flops, %.1f um2 added" $swapped $added_area]

save_stage 4_scan_swap
