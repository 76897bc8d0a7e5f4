source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_procs.tcl]

load_stage_corners 7_dpl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform estimates clock wires at the resistance of the thin layers.
# The tree is routed on M5 and above, so it is estimated on M5.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set block [ord::get_db_block]
set fences [lift_fences]

# MACRO CLOCK PINS
# The tree builder puts the macros on a tree of their own, clocked well
# before the registers. Their clock pins are taken off the clock net here and
# hung on the register tree once it stands.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "Macro clock pins taken off the clock net: [llength $macro_clock_pins]"

# TREES
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW) \
  -max_slew $::env(CTS_MAX_SLEW)

# LEAF NETS
# A leaf net is a core clock net that reaches register clock pins.
proc register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# LANE TRUNKS
# The tree builder spreads a lane's clock gates over several branches below
# the root buffer, so that registers of neighbouring pipeline stages share
# only the top one or two levels of the tree and the derates act on all the
# rest.
# Each lane therefore gets a trunk buffer of its own at the third level, which
# feeds all of the lane's clock gates. The levels that stood between the third
# level and a gate are copied for that gate alone, and the copy next to the
# gate is sized to keep the gate's clock where the tree builder put it.
proc clock_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {[set driver [clock_net_driver $net]] ne ""} {
    set inst [$driver getInst]
    set chain [linsert $chain 0 $inst]
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

proc gate_arrival {gate} {
  set pin [sta::db_to_sta_pin [$gate findITerm GCLK]]
  return [list [clock_arrival $pin slow] [clock_arrival $pin fast]]
}

set lane_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] &&
      [regexp {^g_lane\\\[([0-9]+)\\\]\.u_lane\.} [$inst getName] -> lane]} {
    dict lappend lane_gates $lane $inst
  }
}

estimate_parasitics -placement
set gate_targets {}
dict for {lane gates} $lane_gates {
  foreach gate $gates {
    dict set gate_targets [$gate getName] [gate_arrival $gate]
  }
}

set db [ord::get_db]
set replaced {}
set lane_trunks {}
set half_feeds {}
set copy_buffers {}
dict for {lane gates} $lane_gates {
  # A gate that hangs on a second-level buffer itself comes too early for the
  # trunk. It takes a buffer of its own on the trunk's feed instead.
  set chains {}
  set trunk_gates {}
  set feed_gates {}
  set all_halves {}
  foreach gate $gates {
    set chain [clock_chain [$gate findITerm CLK]]
    lappend all_halves [lindex $chain 1]
    if {[llength $chain] >= 3} {
      lappend trunk_gates $gate
      lappend chains $chain
    } else {
      lappend feed_gates $gate
    }
  }
  set gates $trunk_gates
  set halves [lsort -unique $all_halves]
  set roots [lsort -unique [lmap half $halves {[$half findITerm A] getNet}]]
  if {[llength $roots] != 1 || [lsearch -exact $halves ""] >= 0} {
    puts "Lane $lane: clock gates under more than one root net, trunk left out"
    dict set lane_gates $lane {}
    continue
  }

  set tops {}
  set sum_x 0
  set sum_y 0
  foreach gate $gates chain $chains {
    lassign [$gate getLocation] x y
    incr sum_x $x
    incr sum_y $y
    set loads [list [sta::db_to_sta_pin [$gate findITerm CLK]]]
    set last ""
    foreach buffer [lreverse [lrange $chain 3 end]] {
      lassign [$buffer getLocation] bx by
      set copy [insert_buffer -buffer_cell [[$buffer getMaster] getName] -load_pins $loads \
        -location [list [microns $bx] [microns $by]] -buffer_name lane_clock_copy -net_name lane_clock_copy]
      lappend copy_buffers $copy
      if {$last eq ""} {
        set last $copy
      }
      set loads [get_pins -of_objects $copy -filter "direction == input"]
    }

    # A gate that hung straight on the third level would have nothing to
    # trim it, so it gets a buffer of its own beside it.
    if {$last eq ""} {
      set copy [insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -load_pins $loads \
        -location [list [microns $x] [microns $y]] -buffer_name lane_clock_copy -net_name lane_clock_copy]
      lappend copy_buffers $copy
      set last $copy
      set loads [get_pins -of_objects $copy -filter "direction == input"]
    }
    dict set gate_last [$gate getName] $last
    lappend tops {*}$loads
    lappend replaced {*}[lrange $chain 2 end]
  }
  set count [llength $gates]
  set center_x [expr {$sum_x / $count}]
  set center_y [expr {$sum_y / $count}]
  set trunk [insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -load_pins $tops -load_pins_on_diff_nets \
    -location [list [microns $center_x] [microns $center_y]] -buffer_name lane_clock_$lane -net_name lane_clock_$lane]
  set input [[$block findInst [get_full_name $trunk]] findITerm A]

  # The trunk's own feed from the root net stands in for the second-level
  # buffers, which would have the lane's long trunk net as one more load. It
  # stands where the one nearest the lane's gates stands.
  set half ""
  foreach candidate $halves {
    lassign [$candidate getLocation] x y
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if {$half eq "" || $distance < $half_distance} {
      set half $candidate
      set half_distance $distance
    }
  }
  lassign [$half getLocation] x y

  # That buffer may stand across the die from the lane (lane 1's stood 40 um
  # west of its gates), and the trunk net then doubles back. The feed is
  # therefore moved onto the box between the root buffer and the trunk.
  set root_driver [clock_net_driver [lindex $roots 0]]
  if {$root_driver ne ""} {
    lassign [[$root_driver getInst] getLocation] root_x root_y
    set x [expr {min(max($x, min($root_x, $center_x)), max($root_x, $center_x))}]
    set y [expr {min(max($y, min($root_y, $center_y)), max($root_y, $center_y))}]
  }
  set feed [insert_buffer -buffer_cell [[$half getMaster] getName] -load_pins [list [sta::db_to_sta_pin $input]] \
    -location [list [microns $x] [microns $y]] -buffer_name lane_clock_feed -net_name lane_clock_feed]
  set feed_input [[$block findInst [get_full_name $feed]] findITerm A]
  $feed_input disconnect
  $feed_input connect [lindex $roots 0]
  set feed_net [$input getNet]
  foreach gate $feed_gates {
    lassign [$gate getLocation] x y
    set copy [insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -load_pins [list [sta::db_to_sta_pin [$gate findITerm CLK]]] \
      -location [list [microns $x] [microns $y]] -buffer_name lane_clock_copy -net_name lane_clock_copy]
    set copy_input [[$block findInst [get_full_name $copy]] findITerm A]
    $copy_input disconnect
    $copy_input connect $feed_net
    lappend copy_buffers $copy
    dict set gate_last [$gate getName] $copy
  }
  dict set lane_trunks $lane [list $feed $trunk]
  foreach half $halves {
    dict set half_feeds [[[$half findITerm Y] getNet] getName] $lane $feed_net
  }
}

# Buffers of the old branches that now drive nothing
set removed 0
set pending [lsort -unique $replaced]
while {[llength $pending]} {
  set kept {}
  foreach buffer $pending {
    set net [[$buffer findITerm Y] getNet]
    if {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] == 0} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr removed
    } else {
      lappend kept $buffer
    }
  }
  if {[llength $kept] == [llength $pending]} {
    break
  }
  set pending $kept
}

# SIZING
# The trunk drives the whole lane, a longer net than a third-level buffer of
# the tree builder's, so it takes the size that keeps the lane's gates nearest
# to their clocks as built. The copy next to each gate then trims that gate.
# A trim can delay a gate by any amount but bring it forward only a few ps,
# so sizes that leave a gate later than it was built are avoided first.
proc clock_error {gates} {
  global gate_targets
  set late 0
  set error 0
  foreach gate $gates {
    lassign [dict get $gate_targets [$gate getName]] target_slow target_fast
    lassign [gate_arrival $gate] slow fast
    set late [expr {$late + max(0.0, $slow - $target_slow) + max(0.0, $fast - $target_fast)}]
    set error [expr {$error + abs($slow - $target_slow) + abs($fast - $target_fast)}]
  }
  return [list $late $error]
}

dict for {lane buffers} $lane_trunks {
  lassign [lmap buffer $buffers {$block findInst [get_full_name $buffer]}] feed_inst trunk_inst
  set best ""
  foreach feed_cell $::env(CTS_BUFFERS) {
    foreach trunk_cell $::env(CTS_TRUNK_BUFFERS) {
      $feed_inst swapMaster [$db findMaster $feed_cell]
      $trunk_inst swapMaster [$db findMaster $trunk_cell]
      estimate_parasitics -placement
      lassign [clock_error [dict get $lane_gates $lane]] late error
      if {$best eq "" || $late < $best_late - 0.5 || ($late < $best_late + 0.5 && $error < $best_error)} {
        set best [list $feed_cell $trunk_cell]
        set best_late $late
        set best_error $error
      }
    }
  }
  $feed_inst swapMaster [$db findMaster [lindex $best 0]]
  $trunk_inst swapMaster [$db findMaster [lindex $best 1]]
  puts [format "Lane %s: feed %s, trunk %s, gates %.1f ps late and %.1f ps off in all" $lane {*}$best $best_late $best_error]
}

puts "Lane trunks: [dict size $lane_trunks], [llength $copy_buffers] copied buffers, $removed buffers removed"

set core_clock_nets {}
set pending [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  lappend core_clock_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [is_register $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

set leaf_nets {}
foreach net $core_clock_nets {
  if {[llength [register_clock_pins $net]]} {
    lappend leaf_nets $net
  }
}
puts "Core clock: [llength $core_clock_nets] nets, [llength $leaf_nets] of them leaf nets"

# MACRO CLOCK LEAD
# The macros need 50 ps of hold at every corner, more than a register's
# clock-to-output gives. Their clocks therefore lead the registers by about
# 45 ps at the fast corner, instead of several hold buffers on each of their
# 1,120 inputs. The tree builder ignores clock latency set on pins, so the lead
# is built here by hand: every leaf net gets the same short chain of buffers
# in front of its registers (a single buffer in the settings), which delays
# all registers of the core clock alike and leaves the skew between them as
# built. The macros then hang higher up the tree.
# The last buffer of a chain drives what the leaf's own buffer drove, so it
# takes that buffer's size, and the registers keep the slew that the tree
# builder sized for. Where a clock gate drives its registers directly, the
# last buffer is the smallest tree buffer of at least the gate's drive.
set lead_buffers {}
set index 0
foreach net $leaf_nets {
  set loads [lmap iterm [register_clock_pins $net] {sta::db_to_sta_pin $iterm}]
  set chain $::env(CTS_LEAD_BUFFERS)
  set driver [[[clock_net_driver $net] getInst] getMaster]
  if {[string match BUF* [$driver getName]]} {
    lset chain end [$driver getName]
  } elseif {[regexp {^ICGx([0-9]+)} [$driver getName] -> drive]} {
    lset chain end [lindex $::env(CTS_BUFFERS) end]
    foreach cell $::env(CTS_BUFFERS) {
      if {[regexp {^BUFx([0-9]+)} $cell -> size] && $size >= $drive} {
        lset chain end $cell
        break
      }
    }
  }
  foreach cell [lreverse $chain] {
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads \
      -buffer_name clock_lead_$index -net_name clock_lead_$index]
    lappend lead_buffers $buffer
    set loads [get_pins -of_objects $buffer -filter "direction == input"]
    incr index
  }
}
puts "Lead buffers: [llength $lead_buffers] on [llength $leaf_nets] leaf nets"

# LANE BALANCE
# The tree builder balanced each gate for the subtree that it built below it,
# but the trunks and lead chains change both, and a lane's gated groups came
# out up to 40 ps apart. Each gate's trim buffer is therefore sized so that
# the mean arrival of all of the gate's registers meets the mean arrival of
# all registers of the core clock, at SS and FF. Where the slowest trim still
# leaves the registers more than 2.5 ps early, delay buffers go in front of
# it, one at a time. A second pass then trims each gate again to its lane's
# own target, because a lane's paths run between its own groups.
# The error at SS counts twice, since setup is timed there and hold at FF is
# repaired after the tree. At equal weight groups were left 5 ps off at SS
# for 3 ps at FF.

# Mean arrival of every register of the core clock, macros left out
proc register_mean {scene} {
  set pins [net_registers [[[ord::get_db_block] findBTerm core_clk] getNet]]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $scene]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc register_error {pins targets} {
  lassign $targets target_slow target_fast
  set sum_slow 0.0
  set sum_fast 0.0
  foreach pin $pins {
    set sum_slow [expr {$sum_slow + [clock_arrival $pin slow]}]
    set sum_fast [expr {$sum_fast + [clock_arrival $pin fast]}]
  }
  set slow [expr {$sum_slow / [llength $pins] - $target_slow}]
  set fast [expr {$sum_fast / [llength $pins] - $target_fast}]
  return [list [expr {2.0 * abs($slow) + abs($fast)}] $slow $fast]
}

proc best_size {inst cells pins targets} {
  set db [ord::get_db]
  set best ""
  foreach cell $cells {
    $inst swapMaster [$db findMaster $cell]
    estimate_parasitics -placement
    set result [register_error $pins $targets]
    if {$best eq "" || [lindex $result 0] < [lindex $best 1 0]} {
      set best [list $cell $result]
    }
  }
  $inst swapMaster [$db findMaster [lindex $best 0]]
  estimate_parasitics -placement
  return $best
}

proc best_trim {inst pins targets} {
  return [best_size $inst $::env(CTS_TRIM_BUFFERS) $pins $targets]
}

# Takes a buffer out and gives its loads back to its input net
proc remove_buffer {inst} {
  set output [[$inst findITerm Y] getNet]
  set input [[$inst findITerm A] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay buffers take the macro buffers' sizes, the weakest first. A BUFx2
# alone delays a group by 20 to 30 ps at SS, more than the trims span, so each
# delay buffer is sized with the trim.
set delay_cells $::env(CTS_MACRO_BUFFERS)

proc dict_value {dictionary key} {
  return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : {}}]
}

proc trim_gate {gate copy_inst pins targets} {
  global gate_delays delay_cells block
  set best [best_trim $copy_inst $pins $targets]
  set delays [dict_value $gate_delays [$gate getName]]
  if {[llength $delays]} {
    foreach delay $delays {
      best_size [$block findInst [get_full_name $delay]] $delay_cells $pins $targets
    }
    set best [best_trim $copy_inst $pins $targets]
  }
  return $best
}

# One gate's trim, with delay buffers in front of it while the slowest trim
# leaves its registers more than 2.5 ps early. Gives the error at SS and FF.
# At 5 ps a lane could still end 10 ps apart, with its latest group 5 ps late.
proc balance_gate {gate targets} {
  global gate_last gate_delays delay_cells copy_buffers block
  set name [$gate getName]
  set copy [dict get $gate_last $name]
  set copy_inst [$block findInst [get_full_name $copy]]
  set pins [gate_registers $gate]
  set best [trim_gate $gate $copy_inst $pins $targets]
  while {[lindex $best 1 1] < -2.5 && [llength [dict_value $gate_delays $name]] < 3} {
    set input [lindex [get_pins -of_objects $copy -filter "direction == input"] 0]
    lassign [$copy_inst getLocation] x y
    set delay [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [list $input] \
      -location [list [microns $x] [microns $y]] -buffer_name lane_clock_delay -net_name lane_clock_delay]
    dict lappend gate_delays $name $delay
    set delayed [trim_gate $gate $copy_inst $pins $targets]
    if {[lindex $delayed 1 0] >= [lindex $best 1 0]} {
      dict set gate_delays $name [lrange [dict get $gate_delays $name] 0 end-1]
      remove_buffer [$block findInst [get_full_name $delay]]
      set best [trim_gate $gate $copy_inst $pins $targets]
      break
    }
    set best $delayed
    lappend copy_buffers $delay
  }
  return [lrange [lindex $best 1] 1 2]
}

# The first pass aims every group at the mean of all core registers. A group
# that no trim brings forward to the mean then sets its lane's target, 3 ps
# before it, and the second pass delays the lane's other groups to meet that
# target. Without a late group the target stays at the core's mean. The
# target at FF moves in proportion.
set register_target [list [register_mean slow] [register_mean fast]]
set gate_delays {}
set lane_targets {}
dict for {lane gates} $lane_gates {
  set gates [lmap gate $gates {expr {[llength [gate_registers $gate]] ? $gate : [continue]}}]
  dict set lane_gates $lane $gates
  foreach gate $gates {
    dict set before [$gate getName] [lrange [register_error [gate_registers $gate] $register_target] 1 2]
    balance_gate $gate $register_target
  }

  # Each trim loads the trunk and moves the gates trimmed before it, so the
  # groups are read again once the whole lane is trimmed.
  lassign $register_target mean_slow mean_fast
  set latest [tcl::mathfunc::max {*}[lmap gate $gates {lindex [register_error [gate_registers $gate] $register_target] 1}]]
  set shift [expr {max(0.0, $latest - 3.0)}]
  set lane_target [list [expr {$mean_slow + $shift}] [expr {$mean_fast + $shift * $mean_fast / $mean_slow}]]
  dict set lane_targets $lane $lane_target
  foreach gate $gates {
    balance_gate $gate $lane_target
  }
  foreach gate $gates {
    if {abs([lindex [register_error [gate_registers $gate] $lane_target] 1]) > 2.0} {
      balance_gate $gate $lane_target
    }
  }

  set group_errors {}
  foreach gate $gates {
    lassign [lrange [register_error [gate_registers $gate] $lane_target] 1 2] slow fast
    lappend group_errors $slow
    lassign [dict get $before [$gate getName]] was_slow was_fast
    puts [format "%s: registers %+.1f ps at SS, %+.1f ps at FF from the lane's target, were %+.1f and %+.1f from the mean" \
      [$gate getName] $slow $fast $was_slow $was_fast]
  }
  puts [format "Lane %s: target %.1f ps at SS, %.1f ps at FF, groups %.1f ps apart at SS" $lane {*}$lane_target \
    [expr {[tcl::mathfunc::max {*}$group_errors] - [tcl::mathfunc::min {*}$group_errors]}]]
}
set delay_count [llength [concat {*}[dict values $gate_delays]]]
puts [format "Lane balance: mean %.1f ps at SS, %.1f ps at FF, %d delay buffers" {*}$register_target $delay_count]

# LEAF BALANCE
# Registers outside the lanes' gated groups have no trim, and after the trunks
# many of them come early. Lane 2's valid flops and spare flops were 44 ps
# before the core's mean at SS, which set the register skew. Each of their
# leaf nets whose registers come more than 5 ps early therefore gets delay
# buffers in front of its lead chain, sized like a gate's. A leaf of one
# lane's registers (valid flops, spare flops in its fence) aims at its lane's
# target, since its paths run to that lane's groups, and any other at the
# core's mean as the lane balance left it. The macros stay on the undelayed
# side of these buffers.
set lane_registers {}
dict for {lane gates} $lane_gates {
  foreach gate $gates {
    foreach pin [gate_registers $gate] {
      dict set lane_registers [get_full_name $pin] 1
    }
  }
}
set leaf_delays {}
set leaf_target [list [register_mean slow] [register_mean fast]]
foreach net $leaf_nets {
  set pins [net_registers $net]
  if {![llength $pins] || [dict exists $lane_registers [get_full_name [lindex $pins 0]]]} {
    continue
  }
  set lanes [lsort -unique [lmap pin $pins {
    expr {[regexp {^(?:g_lane\[|spare_lane)([0-9]+)} [get_full_name $pin] -> lane] ? $lane : ""}
  }]]
  set target $leaf_target
  if {[llength $lanes] == 1 && [dict exists $lane_targets $lanes]} {
    set target [dict get $lane_targets $lanes]
  }
  set best [register_error $pins $target]
  while {[lindex $best 1] < -5.0} {
    set inputs [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set loads [lmap iterm $inputs {sta::db_to_sta_pin $iterm}]
    lassign [[[lindex $inputs 0] getInst] getLocation] x y
    set delay [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $loads \
      -location [list [microns $x] [microns $y]] -buffer_name leaf_clock_delay -net_name leaf_clock_delay]
    set delay_inst [$block findInst [get_full_name $delay]]
    set delayed [best_size $delay_inst $delay_cells $pins $target]
    if {[lindex $delayed 1 0] >= [lindex $best 0]} {
      remove_buffer $delay_inst
      estimate_parasitics -placement
      break
    }
    set best [lindex $delayed 1]
    lappend leaf_delays $delay
  }
}
puts [format "Leaf balance: %d delay buffers" [llength $leaf_delays]]

# A macro clock pin may only join a leaf net that no clock gate feeds.
proc is_gated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [clock_net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        break
      }
    }
  }
  error "clock net [$net getName] leads back to no port"
}

set free_leaf_nets {}
foreach net $leaf_nets {
  if {![is_gated $net]} {
    lappend free_leaf_nets $net
  }
}

# A macro clock pin loads its net with 25 fF, forty register clock pins, so
# each macro gets a buffer of its own, at its clock pins, behind a second
# buffer that stands at the driver of the net it hangs on. The wire across to
# the macro then loads only the macro's own buffers. Hung on the tree's net
# directly, it moved the mean register arrival by up to 2 ps, and with it the
# leads of the macros placed before.
# The pair may hang on any net from the nearest free leaf net's driver side up
# to the root buffer's output. A second-level net of the macro's own lane
# gives way to the lane's feed, which stands at the same level. Every such net
# is tried with the macro buffer's sizes and the three smallest of them for
# the first buffer, which drives only the wire, and the choice that brings
# the macro's lead on the mean register arrival at the fast corner nearest
# the plan is kept. One net up or down moves the lead by 10 to 40 ps and one
# size of the macro buffer by up to 20 ps. A search that stopped at the first
# net past the plan and then sized the buffer left leads from 34 to 53 ps.
proc parent_net {net} {
  set driver [clock_net_driver $net]
  if {$driver eq ""} {
    return ""
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc macro_lead {pins mean} {
  set sum 0.0
  foreach iterm $pins {
    set sum [expr {$sum + $mean - [clock_arrival [sta::db_to_sta_pin $iterm] fast]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The first buffer moves to each net's driver in turn, and both buffers take
# each size. Leaves the choice nearest the plan in place and gives its net,
# sizes and lead.
proc best_macro_buffer {first buffer pins nets} {
  set db [ord::get_db]
  set plan $::env(CTS_MACRO_LEAD)
  set input [$first findITerm A]
  set mean [register_mean fast]
  set best ""
  foreach net $nets {
    $input disconnect
    $input connect $net
    $first setLocation {*}[[[clock_net_driver $net] getInst] getLocation]
    foreach first_cell [lrange $::env(CTS_MACRO_BUFFERS) 0 2] {
      $first swapMaster [$db findMaster $first_cell]
      foreach cell $::env(CTS_MACRO_BUFFERS) {
        $buffer swapMaster [$db findMaster $cell]
        estimate_parasitics -placement
        set lead [macro_lead $pins $mean]
        if {$best eq "" || abs($lead - $plan) < abs([lindex $best 3] - $plan)} {
          set best [list $net $first_cell $cell $lead]
        }
      }
    }
  }
  lassign $best net first_cell cell
  $input disconnect
  $input connect $net
  $first setLocation {*}[[[clock_net_driver $net] getInst] getLocation]
  $first swapMaster [$db findMaster $first_cell]
  $buffer swapMaster [$db findMaster $cell]
  estimate_parasitics -placement
  return $best
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set macro_buffers {}
set macro_nets {}
foreach inst [lsort -unique [lmap iterm $macro_clock_pins {$iterm getInst}]] {
  set pins [lmap iterm $macro_clock_pins {expr {[$iterm getInst] eq $inst ? $iterm : [continue]}}]
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set best ""
  foreach net $free_leaf_nets {
    lassign [[[clock_net_driver $net] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  foreach iterm $pins {
    $iterm connect $best
  }
  set buffer [insert_buffer -buffer_cell $::env(CTS_MACRO_BUFFER) -load_pins [lmap iterm $pins {sta::db_to_sta_pin $iterm}] \
    -location [list [microns $pin_x] [microns $pin_y]] -buffer_name macro_clock -net_name macro_clock]
  set buffer_inst [$block findInst [get_full_name $buffer]]
  lassign [[[clock_net_driver $best] getInst] getLocation] x y
  set first [insert_buffer -buffer_cell [lindex $::env(CTS_MACRO_BUFFERS) 0] \
    -load_pins [list [sta::db_to_sta_pin [$buffer_inst findITerm A]]] \
    -location [list [microns $x] [microns $y]] -buffer_name macro_clock_feed -net_name macro_clock_feed]
  set first_inst [$block findInst [get_full_name $first]]
  lappend macro_buffers $first $buffer

  set lane ""
  regexp {^g_lane\\\[([0-9]+)\\\]\.} [$inst getName] -> lane
  set nets {}
  for {set net $best} {$net ne "" && ![llength [$net getBTerms]]} {set net [parent_net $net]} {
    if {[dict exists $half_feeds [$net getName] $lane]} {
      lappend nets [dict get $half_feeds [$net getName] $lane]
    } else {
      lappend nets $net
    }
  }
  dict set macro_nets $inst [list $first_inst $buffer_inst $pins [lsort -unique $nets]]
  best_macro_buffer {*}[dict get $macro_nets $inst]
}

# The other macros' buffers still move a lead a little, so each pair is sized
# once more on its net with all of them in place.
dict for {inst search} $macro_nets {
  lassign $search first buffer pins
  lassign [best_macro_buffer $first $buffer $pins [list [[$first findITerm A] getNet]]] net first_cell cell lead
  puts [format "%s: %d clock pins behind a %s and a %s on %s, lead %.1f ps at the fast corner" [$inst getName] \
    [llength $pins] $first_cell $cell [$net getName] $lead]
}

# The clock network stays as built from here on.
foreach net $core_clock_nets {
  set_dont_touch [get_nets [$net getName]]
}
foreach buffer [concat $lead_buffers $leaf_delays $macro_buffers {*}[dict values $lane_trunks] $copy_buffers] {
  set_dont_touch $buffer
}

# CONSTRAINTS AGAIN
# Port budgets count from the mean clock arrival at the registers, which
# exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# CLOCK REPORT
# Insertion delay and skew of the registers, and the lead of each macro clock
# pin on the mean register arrival, at both corners.
set clock_report [file join $::env(REPORTS_DIR) 8_cts_clock.rpt]
set report [open $clock_report w]
foreach scene {slow fast} {
  set mean [mean_clock_arrival core_clk $scene]
  puts $report [format "core_clk %s: mean register arrival %.1f ps" $scene $mean]
  foreach iterm $macro_clock_pins {
    set pin [sta::db_to_sta_pin $iterm]
    puts $report [format "  lead %5.1f ps at %s" [expr {$mean - [clock_arrival $pin $scene]}] [get_full_name $pin]]
  }
  puts $report [format "ring_clk %s: mean register arrival %.1f ps" $scene [mean_clock_arrival ring_clk $scene]]
}
close $report
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold

source [file join [file dirname [info script]] scan_reorder.tcl]

# REPAIR
# Setup and hold at both corners, with the shift paths included because the
# flow leaves scan_en free.

# Every input port gets a buffer of its own, so that no port drives logic
# directly.
buffer_ports -inputs -buffer_cell $::env(PORT_BUFFER)

# The market-data stage 2 region is sized for its registers as they are, so
# repair leaves them at their size.
set md_stage2 [$block findGroup md_stage2]
foreach inst [$md_stage2 getInsts] {
  $inst setDoNotTouch 1
}
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)

# HOLD BUFFERS BY CAUSE
# Each new buffer is followed down its chain to the pin that it pads: a scan
# input, a macro input, a functional input or an output port. Those whose
# chain starts at a port, through buffers alone, are counted apart among the
# functional ones.
set hold_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before_hold [$inst getName]]} {
    dict set hold_buffers [$inst getName] $inst
  }
}

proc buffer_pins {inst direction} {
  return [lmap iterm [$inst getITerms] {
    expr {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq $direction ? $iterm : [continue]}
  }]
}

set causes {scan 0 macro 0 functional 0 port 0 output 0}
dict for {name inst} $hold_buffers {
  set chain [list $inst]
  set ends {}
  while {[llength $chain]} {
    set current [lindex $chain end]
    set chain [lrange $chain 0 end-1]
    foreach output [buffer_pins $current OUTPUT] {
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        if {[dict exists $hold_buffers [[$load getInst] getName]]} {
          lappend chain [$load getInst]
        } else {
          lappend ends $load
        }
      }
    }
  }
  set end [lindex $ends 0]
  if {$end eq ""} {
    set cause output
  } elseif {[[[$end getInst] getMaster] isBlock]} {
    set cause macro
  } elseif {[[$end getMTerm] getName] eq "SI"} {
    set cause scan
  } else {
    set cause functional
    set source [[lindex [buffer_pins $inst INPUT] 0] getNet]
    while {[llength [$source getBTerms]] == 0} {
      set driver [clock_net_driver $source]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set source [[lindex [buffer_pins [$driver getInst] INPUT] 0] getNet]
    }
    if {[llength [$source getBTerms]]} {
      set cause port
    }
  }
  dict incr causes $cause
}
set hold_report [open [file join $::env(REPORTS_DIR) 8_cts_hold.rpt] w]
puts $hold_report "Hold buffers: [dict size $hold_buffers]"
dict for {cause count} $causes {
  puts $hold_report [format "  %-10s %5d" $cause $count]
}
close $hold_report

# REGIONS
# The market-data stage 2 region is sized for its registers alone. The clock
# gate that the tree builder sized up and the buffers that the tree and repair
# put into its group leave it, and are placed beside it.
foreach inst [$md_stage2 getInsts] {
  if {![is_register $inst]} {
    $md_stage2 removeInst $inst
  }
}
restore_fences $fences
join_fences

detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement

# Clock balance on the legalized tree, from every register: the register
# skew, each lane's gated groups at SS and FF and how far apart they end at
# SS, and each macro's lead at FF.
set register_pins [net_registers [[$block findBTerm core_clk] getNet]]
foreach scene {slow fast} {
  set arrivals [lmap pin $register_pins {clock_arrival $pin $scene}]
  dict set register_means $scene [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  dict set register_skews $scene [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}
set means [list [dict get $register_means slow] [dict get $register_means fast]]
puts [format "Clock balance: %d registers, mean %.1f ps at SS and %.1f ps at FF, skew %.1f ps at SS and %.1f ps at FF" \
  [llength $register_pins] {*}$means [dict get $register_skews slow] [dict get $register_skews fast]]
dict for {lane gates} $lane_gates {
  set group_errors {}
  foreach gate $gates {
    set pins [gate_registers $gate]
    lassign [register_error $pins $means] error slow fast
    lappend group_errors $slow
    puts [format "  %-40s %4d registers %+6.1f ps at SS %+6.1f ps at FF from the mean" [$gate getName] [llength $pins] $slow $fast]
  }
  puts [format "Lane %s: gated groups %.1f ps apart at SS" $lane \
    [expr {[tcl::mathfunc::max {*}$group_errors] - [tcl::mathfunc::min {*}$group_errors]}]]
}
dict for {inst search} $macro_nets {
  puts [format "%s: lead %.1f ps at FF" [$inst getName] [macro_lead [lindex $search 2] [dict get $register_means fast]]]
}

source [file join [file dirname [info script]] stage_report.tcl]
stage_report 8_cts

save_stage 8_cts
