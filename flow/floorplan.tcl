source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] units.tcl]

# NETLIST
read_physical_libraries
read_timing_libraries
read_verilog [file join $::env(RESULTS_DIR) 1_synth.v]
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc insts_matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc cells_area {insts} {
  set area 0.0
  foreach inst $insts {
    set area [expr {$area + [master_area [$inst getMaster]]}]
  }
  return $area
}

# MACROS
# Each lane owns one row store and one inventory bank, found by name.
set row_stores {}
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane]} {
    error "macro [$inst getName] belongs to no lane"
  }
  if {[string match *u_row_store* [$inst getName]]} {
    dict set row_stores $lane $inst
  } elseif {[string match *u_bank* [$inst getName]]} {
    dict set banks $lane $inst
  } else {
    error "macro [$inst getName] is neither a row store nor a bank"
  }
}
set lanes [dict size $row_stores]
if {$lanes != [dict size $banks]} {
  error "$lanes row stores but [dict size $banks] banks"
}
set row_store_master [[dict get $row_stores 0] getMaster]
set bank_master [[dict get $banks 0] getMaster]

# CORE SIZE
# Flops count as the scan flops that replace them after the floorplan.
proc scan_area {inst} {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x[0-9]+_.*)$} [$master getName] -> suffix]} {
    set master [[ord::get_db] findMaster SDFH$suffix]
  }
  return [master_area $master]
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [scan_area $inst]}]
}
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]

foreach lib [$db getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
    break
  }
}
set row_height [$site getHeight]
set site_width [$site getWidth]

# The core margin is the least step on which rows, sites and M4 tracks meet
# (2.16 um), so that a row store flush with the south edge has its pins on tracks.
set margin [dbu $::env(CORE_MARGIN)]
if {$margin % $row_height || $margin % $site_width} {
  error "core margin $::env(CORE_MARGIN) um is off the row and site grid"
}

# The die is twice as wide as it is tall, so the core is 2H + 2 margins wide.
set margin_um [microns $margin]
set core_height [expr {(-$margin_um + sqrt($margin_um * $margin_um + 2.0 * $core_area)) / 2.0}]
set rows_at_utilization [expr {int(ceil([dbu $core_height] / double($row_height)))}]

# The outline was frozen at RTL freeze, so later RTL keeps its row count, and the starting
# utilization only tells how full the frozen core starts.
set rows $::env(CORE_ROWS)
puts [format "Rows: %d frozen, %d at %s%% utilization" $rows $rows_at_utilization $::env(CORE_UTILIZATION)]

# A bank flipped about its horizontal axis has its pins 2 M4 pitches apart.
# It is lowered by less than one pitch from the north core edge, so that
# they lie on the platform's M4 tracks.
set tracks_file [open $::env(MAKE_TRACKS)]
regexp {make_tracks M4 [^\n]*-y_offset ([0-9.]+) -y_pitch ([0-9.]+)} [read $tracks_file] -> m4_offset m4_pitch
close $tracks_file
set m4_offset [dbu $m4_offset]
set m4_pitch [dbu $m4_pitch]
foreach mterm [$bank_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set bank_pin_y [[[lindex [$mterm getMPins] 0] getBBox] yCenter]
    break
  }
}
set bank_drop [expr {($margin + $rows * $row_height - $bank_pin_y - $m4_offset) % $m4_pitch}]

set die_height [expr {$rows * $row_height + 2 * $margin}]
set die_width [expr {2 * $die_height}]
set core_width [expr {$die_width - 2 * $margin}]
if {$core_width % $site_width} {
  error "core width [microns $core_width] um is not a whole number of sites"
}
set core_height [expr {$rows * $row_height}]
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list [microns $core_left] [microns $core_bottom] [microns $core_right] [microns $core_top]]
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
$block setMaxRoutingLayer [[[$db getTech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

puts [format "Floorplan: cells %.0f um2 with scan, macros %.0f um2, die %.2f x %.2f um, core %.2f x %.2f um, %d rows" \
  $cell_area $macro_area [microns $die_width] [microns $die_height] \
  [microns $core_width] [microns $core_height] $rows]

# STRIPS AND LANE COLUMNS
# The west strip takes the fill FIFO, dispatch and market-data stage 1 beside
# their pins, the east strip the requote registers and market-data stage 2.
# A strip is never narrower than 15 um: rows under 14 um beside a macro can
# lose their taps, and each strip also takes the port and hold buffers of
# over 300 pins.
set west_cells [insts_matching {u_fill_fifo.* u_dispatch.* u_md_pipe.stage1_* u_md_pipe.u_gate_stage1.*}]
set east_cells [insts_matching {u_requote_out.* u_md_pipe.md_out_* u_md_pipe.u_gate_stage2.*}]
set md_stage2 [insts_matching {u_md_pipe.md_out_* u_md_pipe.u_gate_stage2.*}]
set strip_least [dbu 15.0]

proc strip_width {insts} {
  global utilization core_height site_width strip_least
  set width [dbu [expr {[cells_area $insts] / $utilization / [microns $core_height]}]]
  set width [expr {max($width, $strip_least)}]
  return [expr {(($width + $site_width - 1) / $site_width) * $site_width}]
}

set west_width [strip_width $west_cells]
set east_width [strip_width $east_cells]
set column_width [expr {(($core_width - $west_width - $east_width) / $lanes / $site_width) * $site_width}]
set east_width [expr {$core_width - $west_width - $lanes * $column_width}]
puts [format "Strips %.2f and %.2f um, lane columns %.2f um" [microns $west_width] [microns $east_width] [microns $column_width]]

# Each row store stands flush on the south edge at its column's west side,
# mirrored so that its pins face east into the lane. Each bank stands at the
# north edge, lowered onto the M4 tracks, at its column's east side, flipped
# about its horizontal axis, so that its pins face west into the lane's accumulator.
# Where the core is under 112 um tall a bank then abuts the next lane's row
# store, and no short row piece is left between them.
set row_store_width [$row_store_master getWidth]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set left [expr {$core_left + $west_width + $lane * $column_width}]

  set row_store [dict get $row_stores $lane]
  $row_store setOrient MY
  $row_store setLocation $left $core_bottom
  $row_store setPlacementStatus FIRM

  set bank_left [expr {$left + $column_width - $bank_width}]
  set bank_bottom [expr {$core_top - $bank_drop - $bank_height}]
  set bank [dict get $banks $lane]
  $bank setOrient MX
  $bank setLocation $bank_left $bank_bottom
  $bank setPlacementStatus FIRM

  puts [format "Lane %d: row store at (%.3f %.3f) MY, bank at (%.3f %.3f) MX" $lane \
    [microns $left] [microns $core_bottom] [microns $bank_left] [microns $bank_bottom]]
}

# MACRO KEEP-OUTS
# Rows stop 1.08 um short of a macro's sides and 0.54 um short of its ends,
# so that no cell crowds the macros' pin access on M4.
set halo_x [dbu 1.08]
set halo_y [dbu 0.54]

# The placer leaves a soft blockage in front of each pin edge, deep enough
# for five hold buffers an input at half density, for repair to fill later.
set hold_buffer_area [master_area [$db findMaster $::env(HOLD_BUF_CELL)]]

proc keep_out_depth {master} {
  global hold_buffer_area site_width halo_x
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set area [expr {$inputs * 5 * $hold_buffer_area / 0.5}]
  set depth [dbu [expr {$area / [microns [$master getHeight]]}]]
  set depth [expr {max($depth, 2 * $halo_x)}]
  return [expr {(($depth + $site_width - 1) / $site_width) * $site_width}]
}

foreach macro [concat [dict values $row_stores] [dict values $banks]] {
  set box [$macro getBBox]
  set depth [keep_out_depth [$macro getMaster]]
  if {[$macro getOrient] eq "MY"} {
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]
  } else {
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]
  }
  $blockage setSoft
  puts [format "Keep-out of %.2f um at the pins of %s" [microns $depth] [$macro getName]]
}

# TAPS
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x [microns $halo_x] \
  -halo_width_y [microns $halo_y]

# REGION GUIDE
# Market-data stage 2 drives the east pins with 555 ps from its clock, so it
# must sit at the east edge, but the placer sees equal pulls from stage 1 and
# the pins and leaves it anywhere between. It is held in a slice of the east
# strip sized for its cells at 60% density. The placer keeps other cells out
# of a region, so the slice is no wider than that.
set region_width [dbu [expr {[cells_area $md_stage2] / 0.6 / [microns $core_height]}]]
set region_width [expr {(($region_width + $site_width - 1) / $site_width) * $site_width}]
set region [odb::dbRegion_create $block md_stage2]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$core_right - $region_width}] $core_bottom $core_right $core_top
set group [odb::dbGroup_create $region md_stage2]
foreach inst $md_stage2 {
  $group addInst $inst
}
puts [format "Region md_stage2: %d cells in the east %.2f um" [llength $md_stage2] [microns $region_width]]

# FENCES
# Each lane's cells are fenced into its column, beside its row store and
# bank. The ring and configuration logic is fenced into the north end of the
# east strip, beside market-data stage 2, where the strip has room to spare,
# and the ring pins stand above it. The west strip and the rest of the east
# strip fence their own units. Clock tree and repair buffers join the fence
# that they are placed in (join_fences).
set units [cell_units $block]
set unit_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $units [$inst getName]] && ![[$inst getMaster] isBlock]} {
    dict lappend unit_cells [dict get $units [$inst getName]] $inst
  }
}
foreach unit $::unit_names {
  set area 0.0
  foreach inst [expr {[dict exists $unit_cells $unit] ? [dict get $unit_cells $unit] : {}}] {
    set area [expr {$area + [scan_area $inst]}]
  }
  dict set unit_area $unit $area
  puts [format "Unit %-6s %6d cells, %7.1f um2 with scan flops" $unit \
    [expr {[dict exists $unit_cells $unit] ? [llength [dict get $unit_cells $unit]] : 0}] $area]
}
if {[dict exists $unit_cells none]} {
  error "[llength [dict get $unit_cells none]] cells belong to no unit"
}

proc fence {name boxes insts} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  return $region
}

# The ring fence spans the east strip up to market-data stage 2 and is sized
# for the ring unit at half density.
set ring_density 0.5
set ring_left [expr {$core_right - $east_width}]
set ring_right [expr {$core_right - $region_width}]
set ring_height [dbu [expr {[dict get $unit_area ring] / $ring_density / [microns [expr {$ring_right - $ring_left}]]}]]
set ring_height [expr {(($ring_height + $row_height - 1) / $row_height) * $row_height}]
set ring_bottom [expr {$core_top - $ring_height}]
fence ring [list [list $ring_left $ring_bottom $ring_right $core_top]] [dict get $unit_cells ring]
puts [format "Fence ring: %d cells in (%.3f %.3f) to (%.3f %.3f)" [llength [dict get $unit_cells ring]] \
  [microns $ring_left] [microns $ring_bottom] [microns $ring_right] [microns $core_top]]

fence west [list [list $core_left $core_bottom [expr {$core_left + $west_width}] $core_top]] [dict get $unit_cells west]
set east_cells [lmap inst [dict get $unit_cells east] {expr {[$inst getGroup] eq "NULL" ? $inst : [continue]}}]
fence east [list [list $ring_left $core_bottom $ring_right $ring_bottom]] $east_cells
puts [format "Fence west: %d cells, fence east: %d cells beside market-data stage 2" \
  [llength [dict get $unit_cells west]] [llength $east_cells]]

for {set lane 0} {$lane < $lanes} {incr lane} {
  set left [expr {$core_left + $west_width + $lane * $column_width}]
  set right [expr {$left + $column_width}]
  fence lane$lane [list [list $left $core_bottom $right $core_top]] [dict get $unit_cells lane$lane]
  puts [format "Fence lane%d: %d cells, %.0f um2, in x %.3f to %.3f" $lane [llength [dict get $unit_cells lane$lane]] \
    [dict get $unit_area lane$lane] [microns $left] [microns $right]]
}

# LAYOUT REVISION
# The revision's tie-high and tie-low cells stand side by side in the middle of the ring fence
# until their loads are placed (see detailed placement). They are kept from repair, so that a
# metal fix finds both nets as synthesis left them.
set revision_ties [lsort [lmap inst [insts_matching {*u_revision*}] {
  expr {[string match TIE* [[$inst getMaster] getName]] ? $inst : [continue]}
}]]
if {[llength $revision_ties] != 2} {
  error "expected the revision's two tie cells, found [llength $revision_ties]"
}
set tie_y [expr {$core_bottom + (($ring_bottom + $core_top) / 2 - $core_bottom) / $row_height * $row_height}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == $tie_y} {
    set tie_orient [$row getOrient]
  }
}
set tie_x [expr {$core_left + (($ring_left + $ring_right) / 2 - $core_left) / $site_width * $site_width}]
proc site_taken {x y width} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] <= $y && [$box yMax] > $y && [$box xMin] < $x + $width && [$box xMax] > $x} {
      return 1
    }
  }
  return 0
}
set ties_width 0
foreach inst $revision_ties {
  incr ties_width [[$inst getMaster] getWidth]
}
while {[site_taken $tie_x $tie_y $ties_width]} {
  incr tie_x $site_width
}
foreach inst $revision_ties {
  $inst setOrient $tie_orient
  $inst setLocation $tie_x $tie_y
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  puts [format "Revision tie %s at (%.3f %.3f)" [$inst getName] [microns $tie_x] [microns $tie_y]]
  incr tie_x [[$inst getMaster] getWidth]
}

# PINS
# Pins are spread evenly over a stretch of an edge, each on the nearest free
# track of its layer.
set pin_length [dbu 0.4]
set used_tracks {}

proc place_edge_pins {ports edge layer_name from to} {
  global block pin_length used_tracks die_width die_height
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$edge eq "west" || $edge eq "east"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set width [$layer getWidth]
  set count [llength $ports]
  set step [expr {$count > 1 ? double($to - $from) / ($count - 1) : 0}]
  set index 0
  foreach port $ports {
    set want [expr {round($from + $index * $step)}]
    set best ""
    foreach track $tracks {
      if {[dict exists $used_tracks $layer_name,$edge,$track]} {
        continue
      }
      if {$best eq "" || abs($track - $want) < abs($best - $want)} {
        set best $track
      }
    }
    dict set used_tracks $layer_name,$edge,$best 1
    switch $edge {
      west  { set location [list [expr {$pin_length / 2}] $best]; set size [list $pin_length $width] }
      east  { set location [list [expr {$die_width - $pin_length / 2}] $best]; set size [list $pin_length $width] }
      south { set location [list $best [expr {$pin_length / 2}]]; set size [list $width $pin_length] }
      north { set location [list $best [expr {$die_height - $pin_length / 2}]]; set size [list $width $pin_length] }
    }
    place_pin -pin_name $port -layer $layer_name \
      -location [list [microns [lindex $location 0]] [microns [lindex $location 1]]] \
      -pin_size [list [microns [lindex $size 0]] [microns [lindex $size 1]]]
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Market data runs straight across on M6, bit for bit at the same height on
# both edges, spread over the whole core height.
set md_in [concat md_in_valid [bus md_in_data 288]]
set md_out [concat md_out_valid [bus md_out_data 288]]
# Over a bank M6 is the only horizontal layer, and the lanes' configuration
# buses cross the banks on their way to the ring fence. Where the banks' band
# runs short of M6 (the compact layout), the market data keeps below it.
set md_top $core_top
if {$::env(MD_PINS_BELOW_BANKS)} {
  set md_top [expr {$core_top - $bank_drop - $bank_height - $halo_y}]
}
place_edge_pins $md_in west M6 $core_bottom $md_top
place_edge_pins $md_out east M6 $core_bottom $md_top

# Fills enter on M4 at the middle of the west edge, next to the FIFO.
set fill_ports [concat fill_valid [bus fill_key 8] [bus fill_qty 24] fill_ready]
set middle_y [expr {($core_bottom + $core_top) / 2}]
set fill_span [expr {[llength $fill_ports] * [dbu 0.48]}]
place_edge_pins $fill_ports west M4 [expr {$middle_y - $fill_span / 2}] [expr {$middle_y + $fill_span / 2}]

# Records leave on M4 beside the east fence, which holds their registers,
# lane 0 south.
set requote_ports {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend requote_ports "rq_valid\[$lane\]"
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend requote_ports "rq_data\[[expr {32 * $lane + $bit}]\]"
  }
}
place_edge_pins $requote_ports east M4 [expr {$core_bottom + $row_height}] [expr {$ring_bottom - $row_height}]

# The ring enters and leaves on M5 at the north edge above the ring fence,
# inputs west of the ring clock and reset, one pin every fourth track.
set ring_ports [concat ring_in_valid [bus ring_in_data 32] ring_clk ring_rst_n ring_out_valid [bus ring_out_data 32]]
set ring_span [expr {[llength $ring_ports] * [dbu 0.192]}]
if {$ring_right - $ring_left < $ring_span} {
  error "the ring pins need [microns $ring_span] um on M5 above the ring fence, which is [microns [expr {$ring_right - $ring_left}]] um wide"
}
set ring_from [expr {($ring_left + $ring_right - $ring_span) / 2}]
place_edge_pins $ring_ports north M5 $ring_from [expr {$ring_from + $ring_span}]

# South pins stay off the row stores, where the edge has no logic under it.
proc south_gap_point {x} {
  global row_stores core_left core_right
  set clearance [dbu 3.0]
  set x [expr {max($core_left + $clearance, min($core_right - $clearance, $x))}]
  foreach row_store [dict values $row_stores] {
    set box [$row_store getBBox]
    set left [expr {[$box xMin] - $clearance}]
    set right [expr {[$box xMax] + $clearance}]
    if {$x > $left && $x < $right} {
      set x [expr {$x - $left < $right - $x ? $left : $right}]
    }
  }
  return $x
}

set middle_x [expr {$die_width / 2}]

# The core clock goes in the logic gap nearest the middle (just west of the
# row store of the middle column), with the scan enable beside it.
set clock_x [south_gap_point $middle_x]
set step [dbu 0.96]
place_edge_pins {core_clk scan_en} south M5 [expr {$clock_x - 2 * $step}] [expr {$clock_x - $step}]

# The core chains cut the core domain into slabs, west to east, each with its
# scan input and output together at the south edge below it. The last chain
# serves the ring domain in the ring fence, and its pins sit below the east
# strip.
set core_chains $::env(SCAN_CORE_CHAINS)
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set x [expr {$core_left + round(($chain + 0.5) * $core_width / $core_chains)}]
  set x [south_gap_point $x]
  place_edge_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south M5 [expr {$x - $step / 2}] [expr {$x + $step / 2}]
}
set ring_chain [expr {$::env(SCAN_CHAINS) - 1}]
set ring_chain_x [expr {($ring_left + $ring_right) / 2}]
place_edge_pins [list "scan_in\[$ring_chain\]" "scan_out\[$ring_chain\]"] south M5 [expr {$ring_chain_x - $step / 2}] [expr {$ring_chain_x + $step / 2}]

# The core reset enters below the east strip, close to its synchronizers at
# the foot of the ring fence, since its bound of one core period counts from
# the port.
place_edge_pins {core_rst_n} south M5 [expr {$ring_chain_x + 2 * $step}] [expr {$ring_chain_x + 2 * $step}]

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

save_stage 2_floorplan
