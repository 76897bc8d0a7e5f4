source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] units.tcl]

set base $::env(ECO_BASE_STAGE)
set stage $::env(ECO_STAGE)

set ::clock_tree_built 1
load_stage_corners $base
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach corner {slow fast} {
  read_spef -corner $corner [file join $::env(RESULTS_DIR) $base.spef]
}

# Worst setup and hold slack of each capturing clock at each corner
proc clock_slacks {stage} {
  set worst {}
  foreach {kind scene} {max slow max fast min slow min fast} {
    foreach path [find_timing_paths -path_delay $kind -scene $scene -group_path_count 100 -endpoint_path_count 1] {
      set key [list [get_name [get_property $path endpoint_clock]] $kind $scene]
      set slack [get_property $path slack]
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
      }
    }
  }
  foreach clock {core_clk ring_clk} {
    set fields {}
    foreach {kind scene} {max slow max fast min slow min fast} {
      set key [list $clock $kind $scene]
      lappend fields [format "%s %s %s ps" [expr {$kind eq "max" ? "setup" : "hold"}] $scene \
        [expr {[dict exists $worst $key] ? [format %.1f [dict get $worst $key]] : "none"}]]
    }
    puts "$stage $clock: [join $fields {, }]"
  }
}

stage_report ${stage}_before
clock_slacks ${stage}_before

set db [ord::get_db]
set block [ord::get_db_block]

# EDITS OF 1.1 LOGIC
# Three 1.1 signals take a further term, each by a gate at the root of its
# net. Flops drive QN alone, so these nets are active low and the gate is an
# AND with the new term's QN. Pins name their nets as follows.
#   qn R             net on register R's QN
#   behind R         output net of the one gate that R's QN feeds
#   takeover S K     output that takes over the loads that the net of S had
#                    in 1.1, but for scan inputs and the gates in the cone
#                    of register K's D
# The core reset (core_rst_sync | core_missed) and the ring reset seen by
# the core (part of rst_any_core, its only user) are the synchronizers'
# outputs. core_clear is the gate behind clear_wait_q, which is active low
# and also feeds clear_wait_q's own next state, which the patch leaves as
# it was. The gate at the core reset's root is SLVT, since that reset
# reaches the market-data clock gate with only 40 ps to spare in 1.1.
set cdc u_config_cdc
set core_reset {u_core_rst.u_sync.sync_q$_DFF_P_}
set ring_reset_core {u_ring_rst_core.u_sync.sync_q$_DFF_P_}
set clear_wait "$cdc.clear_wait_q\$_DFFE_PP_"
set edits [list \
  [list core_reset AND2x2_ASAP7_75t_SL [list \
    A [list qn $core_reset] \
    B [list qn "$cdc.u_core_missed_sync.sync_q\$_DFF_P_"] \
    Y [list takeover [list qn $core_reset] ""]]] \
  [list ring_reset_core AND2x2_ASAP7_75t_R [list \
    A [list qn $ring_reset_core] \
    B [list qn "$cdc.u_ring_missed_sync.sync_q\$_DFF_P_"] \
    Y [list takeover [list qn $ring_reset_core] ""]]] \
  [list core_clear AND2x4_ASAP7_75t_R [list \
    A [list behind $clear_wait] \
    B [list qn "$cdc.u_clear_sync.sync_q\$_DFF_P_"] \
    Y [list takeover [list behind $clear_wait] $clear_wait]]] \
]

# SNAPSHOT
# Masters and places of the cells, and pins of the nets, to find later what
# the ECO touched. Fill is kept apart: it gives way around the new cells and
# their gaps are filled again at the end.
proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]]
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_fill $inst]} {
      dict set cells [$inst getName] [cell_state $inst]
    }
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return [list $cells $nets]
}

set fill_before {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    dict set fill_before [$inst getName] [cell_state $inst]
  }
}
lassign [snapshot] cells_before nets_before

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc find_register {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "register $name is not in the design"
  }
  return $inst
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

global_route -start_incremental

# NEW REGISTERS AND THEIR CONES
# Read from the table of the corrected synthesis. Registers keep its names
# and become the scan flop of the same drive; gates and nets get a prefix,
# and nets a suffix too, since the netlist may not give a net a cell's name.
proc eco_name {name} {
  return reset_eco_[string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
}

set file [open $::env(ECO_CONES)]
set rows [lmap line [split [read $file] \n] {regexp -all -inline {\S+} $line}]
close $file
set inputs {}
foreach row $rows {
  if {[lindex $row 0] eq "input"} {
    lassign $row - net kind source
    dict set inputs $net [list $kind $source]
  }
}

proc cone_net {name} {
  global inputs block
  if {![dict exists $inputs $name]} {
    return [new_net [eco_name $name]_net]
  }
  lassign [dict get $inputs $name] kind source
  if {$kind eq "port"} {
    return [[$block findBTerm $source] getNet]
  }
  lassign [split $source /] register pin
  set net [[[find_register $register] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "register $register has no net on $pin"
  }
  return $net
}

set new_insts {}
set new_registers {}
set register_clocks {}
set cone_inputs {}
foreach row $rows {
  set kind [lindex $row 0]
  if {$kind ni {register gate}} {
    continue
  }
  lassign $row - name master
  if {$kind eq "register"} {
    regexp {^DFFHQN(x[0-9]+_.*)$} $master -> suffix
    set inst [odb::dbInst_create $block [$db findMaster SDFH$suffix] $name]
    lappend new_registers $inst
  } else {
    set inst [odb::dbInst_create $block [$db findMaster $master] [eco_name $name]]
  }
  if {$inst eq "NULL"} {
    error "cannot create $name ($master)"
  }
  lappend new_insts $inst
  foreach connection [lrange $row 3 end] {
    regexp {^([^=]+)=(.*)$} $connection -> pin net
    if {$pin eq "CLK"} {
      dict set register_clocks [$inst getName] $net
    } elseif {[[$inst findITerm $pin] isOutputSignal]} {
      [$inst findITerm $pin] connect [cone_net $net]
    } else {
      lappend cone_inputs [$inst findITerm $pin] $net
    }
  }
}

# A load is on the scan path if it is a scan input, or a buffer whose loads
# all are.
proc scan_only {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    return [expr {[[$iterm getMTerm] getName] eq "SI"}]
  }
  if {![string match BUF* $master]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  if {[llength [$net getBTerms]]} {
    return [string match scan_out* [[lindex [$net getBTerms] 0] getName]]
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![scan_only $load]} {
      return 0
    }
  }
  return 1
}

proc functional_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && ![scan_only $iterm] ? $iterm : [continue]}}]
}

proc edit_net {spec} {
  lassign $spec kind register
  set net [[[find_register $register] findITerm QN] getNet]
  if {$kind eq "behind"} {
    set loads [functional_loads $net]
    if {[llength $loads] != 1} {
      error "[llength $loads] gates behind $register, one expected"
    }
    set net [[lindex [lmap iterm [[[lindex $loads 0] getInst] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
  return $net
}

# Gates between a register's D and the registers and ports before it
proc d_cone {register} {
  set cone {}
  set pending [list [[[find_register $register] findITerm D] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set driver [driver_of $net]
    if {$driver eq "" || [dict exists $cone [[$driver getInst] getName]]
        || [string match SDFH* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    dict set cone [[$driver getInst] getName] 1
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return $cone
}

set edit_owner {}
foreach edit $edits {
  lassign $edit label master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] reset_eco_$label]
  lappend new_insts $inst
  foreach {pin spec} $connections {
    if {[lindex $spec 0] ne "takeover"} {
      [$inst findITerm $pin] connect [edit_net $spec]
      continue
    }
    lassign $spec - source keep
    set old_net [edit_net $source]
    set kept [expr {$keep eq "" ? {} : [d_cone $keep]}]
    set net [new_net reset_eco_${label}_net]
    foreach load [functional_loads $old_net] {
      set name [[$load getInst] getName]
      if {[dict exists $cells_before $name] && ![dict exists $kept $name]} {
        $load disconnect
        $load connect $net
      }
    }
    [$inst findITerm $pin] connect $net
    dict set edit_owner [$inst getName] [lindex $source 1]
  }
}

# Cone inputs are joined once the edits are made, so that a cone reads a
# 1.1 register's own output, not an edited root.
foreach {iterm net} $cone_inputs {
  $iterm connect [cone_net $net]
}
foreach row $rows {
  if {[lindex $row 0] eq "changed"} {
    lassign $row - name connection
    regexp {^D=(.*)$} $connection -> net
    set input [[find_register $name] findITerm D]
    $input disconnect
    $input connect [cone_net $net]
  }
}
global_connect

# PLACES
# Each new cell starts at the mean place of the cells that it shares nets
# with, new cells included as they settle, and goes into the fence of the
# unit that it serves: a register's own, for a gate that of the register
# that it feeds, and for an edit's gate that of the register at the root.
# Nets of many pins, such as the reset roots, are left out.
proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set is_new {}
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}
set neighbours {}
foreach inst $new_insts {
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 12} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && ![is_fill [$other getInst]]} {
        lappend others [$other getInst]
      }
    }
  }
  dict set neighbours [$inst getName] $others
}
set places {}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach other [dict get $neighbours [$inst getName]] {
      if {[dict exists $is_new [$other getName]]} {
        if {![dict exists $places [$other getName]]} {
          continue
        }
        lassign [dict get $places [$other getName]] x y
      } else {
        lassign [cell_center $other] x y
      }
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs]} {
      dict set places [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}

proc served_register {inst} {
  global is_new edit_owner
  if {[dict exists $edit_owner [$inst getName]]} {
    return [dict get $edit_owner [$inst getName]]
  }
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    return [$inst getName]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        set next [$load getInst]
        if {[$load isInputSignal] && ([dict exists $is_new [$next getName]] || [string match SDFH* [[$next getMaster] getName]])} {
          return [served_register $next]
        }
      }
    }
  }
  error "[$inst getName] feeds no register"
}

proc inside_fence {group x y width height} {
  set best ""
  foreach box [[$group getRegion] getBoundaries] {
    set inner_x [expr {min(max($x, [$box xMin] + $width), [$box xMax] - $width)}]
    set inner_y [expr {min(max($y, [$box yMin] + $height), [$box yMax] - $height)}]
    set distance [expr {abs($inner_x - $x) + abs($inner_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inner_x $inner_y]
    }
  }
  return [lrange $best 1 2]
}

foreach inst $new_insts {
  set unit [named_unit [served_register $inst]]
  set group [$block findGroup $unit]
  if {$unit eq "" || $group eq "NULL"} {
    error "[$inst getName] serves no fenced unit"
  }
  set master [$inst getMaster]
  lassign [dict get $places [$inst getName]] x y
  lassign [inside_fence $group $x $y [$master getWidth] [$master getHeight]] x y
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  $group addInst $inst
}

# Fill goes only where a new cell lands. Filling every row again would pick
# other thresholds for much of it, since Vt recovery changed its neighbours.
set fill_removed 0
proc clear_fill {insts} {
  set block [ord::get_db_block]
  set reach_x [dbu 4.0]
  set reach_y [expr {3 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set windows [lmap inst $insts {
    lassign [cell_center $inst] x y
    list [expr {$x - $reach_x}] [expr {$y - $reach_y}] [expr {$x + $reach_x}] [expr {$y + $reach_y}]
  }]
  foreach inst [$block getInsts] {
    if {![is_fill $inst]} {
      continue
    }
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window left bottom right top
      if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
        odb::dbInst_destroy $inst
        incr ::fill_removed
        break
      }
    }
  }
}

# Start cells and fill stay where they are: all but the new cells are locked
# while the placer legalizes.
proc legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {([dict exists $::cells_before [$inst getName]] || [is_fill $inst]) && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

clear_fill $new_insts
legalize

# CHAINS AS STITCHED
# Traced back from each scan output, through the buffers and inverters that
# repair left on them. A chain's clock follows from its number, the last ones
# shifting on the ring clock.
proc trace_chain {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return $flops
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set flops [linsert $flops 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "chain $chain passes [$inst getName] ($master)"
    }
  }
}

set chains {}
set chain_clock {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  dict set chains $chain [trace_chain $chain]
  dict set chain_clock $chain [expr {$chain < $::env(SCAN_CORE_CHAINS) ? "core_clk" : "ring_clk"}]
}

proc distance {a b} {
  lassign [cell_center $a] ax ay
  lassign [cell_center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# CLOCK LEAVES
# A leaf is the net on a flop's clock pin. Leaves behind a clock gate are
# left out, and so are leaves at the fanout limit of the constraints.
set max_fanout 48
proc gated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 0
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 1
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return 1
    }
    set net [[$inst findITerm A] getNet]
  }
  return 1
}

set leaves {}
dict for {chain flops} $chains {
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    if {![dict exists $leaves [$leaf getName]] && ![gated $leaf]} {
      dict set leaves [$leaf getName] [list [dict get $chain_clock $chain] $leaf]
    }
  }
}

proc load_count {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}

# A synchronizer's second stage shares its first stage's leaf, so that the
# two see the same edge.
set leaf_of {}
foreach register [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_registers] {
  set clock [dict get $register_clocks [$register getName]]
  set first [string map {sync_q meta_q} [$register getName]]
  if {[string match *.sync_q* [$register getName]] && [dict exists $leaf_of $first]} {
    set leaf [$block findNet [dict get $leaf_of $first]]
    if {[load_count $leaf] < $max_fanout} {
      [$register findITerm CLK] connect $leaf
      dict set leaf_of [$register getName] [$leaf getName]
      continue
    }
  }
  set best ""
  dict for {name entry} $leaves {
    lassign $entry leaf_clock leaf
    if {$leaf_clock ne $clock || [load_count $leaf] >= $max_fanout} {
      continue
    }
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal]} {
        set gap [distance $register [$iterm getInst]]
        if {$best eq "" || $gap < [lindex $best 0]} {
          set best [list $gap $leaf]
        }
      }
    }
  }
  if {$best eq ""} {
    error "no $clock leaf has room for [$register getName]"
  }
  [$register findITerm CLK] connect [lindex $best 1]
  dict set leaf_of [$register getName] [[lindex $best 1] getName]
}

# SCAN ENABLE
foreach register $new_registers {
  set best ""
  dict for {chain flops} $chains {
    foreach flop $flops {
      set enable [[$flop findITerm SE] getNet]
      if {[load_count $enable] < $max_fanout && ($best eq "" || [distance $register $flop] < [lindex $best 0])} {
        set best [list [distance $register $flop] $enable]
      }
    }
  }
  [$register findITerm SE] connect [lindex $best 1]
}

# SCAN CHAINS
# Each new register, or a new synchronizer's two stages in order, goes into
# a chain of its clock behind the nearest flop whose successor is a flop, so
# that no chain ends differently and no first stage loses its second. Port
# registers are held untouched and are never the successor.
set units {}
foreach register $new_registers {
  set name [$register getName]
  if {[string match *.sync_q* $name] && [$block findInst [string map {sync_q meta_q} $name]] ne "NULL"} {
    continue
  }
  set members [list $register]
  if {[string match *.meta_q* $name]} {
    lappend members [find_register [string map {meta_q sync_q} $name]]
  }
  lappend units $members
}

set scan_places {}
foreach members $units {
  set first [lindex $members 0]
  set clock [dict get $register_clocks [$first getName]]
  set best ""
  dict for {chain flops} $chains {
    if {[dict get $chain_clock $chain] ne $clock} {
      continue
    }
    for {set index 0} {$index < [llength $flops] - 1} {incr index} {
      set flop [lindex $flops $index]
      if {[string match *.meta_q* [$flop getName]] || [[lindex $flops [expr {$index + 1}]] isDoNotTouch]} {
        continue
      }
      set gap [distance $first $flop]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $chain $index]
      }
    }
  }
  lassign $best - chain index
  set flops [dict get $chains $chain]
  set successor [lindex $flops [expr {$index + 1}]]
  set scan_input [$successor findITerm SI]
  set previous [$scan_input getNet]
  $scan_input disconnect
  foreach member $members {
    [$member findITerm SI] connect $previous
    set previous [[$member findITerm QN] getNet]
  }
  $scan_input connect $previous
  dict set chains $chain [linsert $flops [expr {$index + 1}] {*}$members]
  foreach member $members {
    dict set scan_places [$member getName] "chain $chain after [[lindex $flops $index] getName]"
  }
}

# CONSTRAINTS
# Read again, so that the crossing exceptions, which name synchronizer pins,
# take in the new synchronizers as sign-off will.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# HOLD
# New endpoints, and flops whose scan input moved behind a new register,
# are padded with buffers on their own pin, so that only new nets carry the
# delay. Unrouted new nets count without wire, which reads hold short.
set hold_margin $::env(RESET_ECO_HOLD_MARGIN)
set endpoints {}
foreach register $new_registers {
  lappend endpoints [$register findITerm D] [$register findITerm SI]
}
dict for {chain flops} $chains {
  foreach flop $flops {
    if {[dict exists $is_new [$flop getName]]} {
      continue
    }
    set driver [driver_of [[$flop findITerm SI] getNet]]
    if {$driver ne "" && [dict exists $is_new [[$driver getInst] getName]]} {
      lappend endpoints [$flop findITerm SI]
    }
  }
}
foreach row $rows {
  if {[lindex $row 0] eq "changed"} {
    lappend endpoints [[find_register [lindex $row 1]] findITerm D]
  }
}

proc hold_slack {iterm} {
  return [string map {INF 1e30} [get_property [sta::db_to_sta_pin $iterm] slack_min]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set hold_buffers {}
proc repair_hold {endpoints} {
  global hold_margin hold_buffers new_insts is_new
  foreach iterm $endpoints {
    for {set count 0} {$count < 8 && [hold_slack $iterm] < $hold_margin} {incr count} {
      set buffer [insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins [get_pins [pin_name $iterm]] \
        -location [lmap value [cell_center [$iterm getInst]] {expr {$value / [[ord::get_db_block] getDbUnitsPerMicron]}}] \
        -buffer_name reset_eco_hold -net_name reset_eco_hold_net]
      set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
      lappend hold_buffers $inst
      lappend new_insts $inst
      dict set is_new [$inst getName] 1
      set group [[$iterm getInst] getGroup]
      if {$group ne "NULL"} {
        $group addInst $inst
      }
    }
    if {[hold_slack $iterm] < $hold_margin} {
      puts "ECO: hold on [pin_name $iterm] is [format %.1f [hold_slack $iterm]] ps after 8 buffers"
    }
  }
}

repair_hold $endpoints
if {[llength $hold_buffers]} {
  clear_fill $hold_buffers
  legalize
}

# ROUTES
# Nets that gained or lost a pin, or whose cells were resized or moved, lose
# their wires and are routed again; the rest keep theirs.
proc touched_nets {cells nets} {
  set touched {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$changed || ![dict exists $cells [$inst getName]] || [dict get $cells [$inst getName]] ne [cell_state $inst]} {
        set changed 1
        break
      }
    }
    if {$changed} {
      lappend touched $net
    }
  }
  return $touched
}

proc route_touched {cells nets report} {
  set touched [touched_nets $cells $nets]
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc [file join $::env(REPORTS_DIR) $report] \
    -verbose 1
  return [lmap net $touched {$net getName}]
}

proc extract {stage} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef [file join $::env(RESULTS_DIR) $stage.spef]
  foreach corner {slow fast} {
    read_spef -corner $corner [file join $::env(RESULTS_DIR) $stage.spef]
  }
}

set rerouted [route_touched $cells_before $nets_before ${stage}_violations.rpt]
extract $stage

# A second round pads what still misses hold on the extracted wires
set missed [lmap iterm $endpoints {expr {[hold_slack $iterm] < $hold_margin ? $iterm : [continue]}}]
if {[llength $missed]} {
  puts "ECO: [llength $missed] new endpoints under the hold margin after routing, padded again"
  lassign [snapshot] cells_routed nets_routed
  global_route -start_incremental
  set padded [llength $hold_buffers]
  repair_hold $missed
  clear_fill [lrange $hold_buffers $padded end]
  legalize
  lappend rerouted {*}[route_touched $cells_routed $nets_routed ${stage}_violations_2.rpt]
  extract $stage
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# DATABASE AND NETLIST
save_stage $stage
write_verilog [file join $::env(RESULTS_DIR) $stage.v]

# CHECKS
set drc_report [file join $::env(REPORTS_DIR) ${stage}_drc.rpt]
detailed_route -check_only -output_drc $drc_report
set file [open $drc_report]
set drc_count [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "ECO: router check, $drc_count violations"

stage_report $stage
clock_slacks $stage
set setup_worst [tcl::mathfunc::min {*}[lmap iterm $endpoints {string map {INF 1e30} [get_property [sta::db_to_sta_pin $iterm] slack_max]}]]
set hold_worst [tcl::mathfunc::min {*}[lmap iterm $endpoints {hold_slack $iterm}]]
puts [format "ECO: %d new endpoints, worst setup %.1f ps, worst hold %.1f ps" [llength $endpoints] $setup_worst $hold_worst]

# CHANGES
# Start cells against the snapshot, and every added cell with its pins.
set added {}
set removed 0
set resized 0
set moved 0
set present {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    continue
  }
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $cells_before $name]} {
    lappend added $inst
    continue
  }
  lassign [dict get $cells_before $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
foreach name [dict keys $cells_before] {
  if {![dict exists $present $name]} {
    incr removed
  }
}
set fill_kept 0
foreach inst [$block getInsts] {
  if {[is_fill $inst] && [dict exists $fill_before [$inst getName]]
      && [dict get $fill_before [$inst getName]] eq [cell_state $inst]} {
    incr fill_kept
  }
}

set lines [list [format "%-52s %-22s %s" cell master connections]]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $added] {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  set note ""
  if {[dict exists $leaf_of [$inst getName]]} {
    set note "  (clock leaf [dict get $leaf_of [$inst getName]], [dict get $scan_places [$inst getName]])"
  }
  lappend lines [format "%-52s %-22s %s%s" [$inst getName] [[$inst getMaster] getName] [join $pins] $note]
}
set report [open [file join $::env(REPORTS_DIR) ${stage}_cells.rpt] w]
puts $report [join $lines \n]
close $report

puts "Cells: [llength $added] added ([llength $new_registers] registers, [llength $hold_buffers] hold buffers),\
  $removed removed, $resized resized, $moved start cells moved"
puts "Fill: [dict size $fill_before] cells before, $fill_removed removed around new cells, $fill_kept kept in place"
puts "Nets: [llength [lsort -unique $rerouted]] routed again"
puts [join $lines \n]

# BOUND
# Each new register may bring its flop, its share of the next-state cone and
# a hold buffer, and each edited root one gate. A larger patch means that the
# edit copied more than the change needs.
set bound [expr {$::env(RESET_ECO_CELLS_PER_REGISTER) * [llength $new_registers] + $::env(RESET_ECO_ROOT_GATES)}]
puts "ECO: [llength $added] cells added, bound $bound"
if {[llength $added] > $bound || $removed > 0 || $moved > 0} {
  error "ECO: [llength $added] cells added (bound $bound), $removed removed, $moved start cells moved"
}
