source [file join [file dirname [info script]] common.tcl]

load_stage 4_scan_swap
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]

# DENSITY
# The macros take a third of the core, so the cells fill only part of what
# is left. The target density is their share of the free core plus 0.2,
# which keeps the lanes compact and leaves room for repair and the tree.
set core [$block getCoreArea]
set free_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set free_area [expr {$free_area - $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set density [expr {min(0.9, $cell_area / $free_area + 0.2)}]
puts [format "Global placement: cells %.0f um2 in %.0f um2 free, density %.2f" $cell_area $free_area $density]

# PLACEMENT
# Timing-driven from the first run, at the slow corner with ideal clocks. The
# placer leaves the netlist as it is, because buffers that it adds belong to
# no fence and would be kept outside all of them, in the strips. Repair after
# placement buffers instead, and its buffers join the fence they stand in.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $density

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 5_gpl
