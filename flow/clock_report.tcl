source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_procs.tcl]

# STAGE
# Any saved stage, with its extraction where it has one and placement estimates before routing
set dir $::env(RESULTS_DIR)
set stage $::env(CLOCK_REPORT_STAGE)
read_corner_libraries
read_db [file join $dir $stage.odb]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_propagated_clock [all_clocks]
set spef [file join $dir $stage.spef]
if {[file exists $spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  puts "parasitics: $spef"
} else {
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  estimate_parasitics -placement
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  puts "parasitics: placement estimate"
}

set block [ord::get_db_block]

# GROUPS AND LEADS
# A group's figure is the mean clock arrival of its registers, a lane's spread the largest less the
# smallest of its groups' means at SS, and a macro's lead the mean arrival of every core_clk
# register less the arrival at its clock pin at FF, as the clock tree stage reports them.
set lane_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] &&
      [regexp {^g_lane\\\[([0-9]+)\\\]\.u_lane\.u_gate_} [$inst getName] -> lane]} {
    dict lappend lane_gates $lane $inst
  }
}

proc register_mean {scene} {
  set found [dict filter [dict get [::clock_arrival::sinks core_clk] $scene] script {pin time} {
    expr {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]}
  }]
  return [expr {[tcl::mathop::+ {*}[dict values $found]] / [dict size $found]}]
}
set mean_slow [register_mean slow]
set mean_fast [register_mean fast]
puts [format "flow mean_clock_arrival: %.2f ps at SS, %.2f ps at FF" [mean_clock_arrival core_clk slow] [mean_clock_arrival core_clk fast]]
puts [format "core_clk mean register arrival: %.1f ps at SS, %.1f ps at FF" $mean_slow $mean_fast]
foreach lane [lsort [dict keys $lane_gates]] {
  set slows {}
  foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $lane_gates $lane]] {
    set pins [gate_registers $gate]
    if {![llength $pins]} continue
    set sum_slow 0.0
    set sum_fast 0.0
    foreach pin $pins {
      set sum_slow [expr {$sum_slow + [clock_arrival $pin slow]}]
      set sum_fast [expr {$sum_fast + [clock_arrival $pin fast]}]
    }
    set slow [expr {$sum_slow / [llength $pins]}]
    set fast [expr {$sum_fast / [llength $pins]}]
    lappend slows $slow
    regexp {u_gate_(\w+)} [$gate getName] -> short
    puts [format "  lane %s %-10s %4d registers  %6.1f ps at SS (%+5.1f)  %6.1f ps at FF (%+5.1f)" $lane $short [llength $pins] \
      $slow [expr {$slow - $mean_slow}] $fast [expr {$fast - $mean_fast}]]
  }
  puts [format "lane %s: spread %.1f ps at SS" $lane [expr {[tcl::mathfunc::max {*}$slows] - [tcl::mathfunc::min {*}$slows]}]]
}

foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set leads {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend leads [expr {$mean_fast - [clock_arrival [sta::db_to_sta_pin $iterm] fast]}]
    }
  }
  puts [format "macro %s: lead %s ps at FF" [$inst getName] [join [lmap lead $leads {format %.1f $lead}] " "]]
}

# REGISTER SKEW
# The latest less the earliest register arrival, for each clock and corner
foreach clock {core_clk ring_clk} {
  foreach scene {slow fast} {
    set found [dict filter [dict get [::clock_arrival::sinks $clock] $scene] script {pin time} {
      expr {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]}
    }]
    set ranked [lsort -real -stride 2 -index 1 $found]
    lassign [lrange $ranked 0 1] first low
    lassign [lrange $ranked end-1 end] last high
    puts [format "skew %s %s: %.1f ps over %d registers, %.1f at %s to %.1f at %s" $clock $scene [expr {$high - $low}] \
      [dict size $found] $low [get_full_name $first] $high [get_full_name $last]]
  }
}
puts [format "timer: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" [worst_slack -max -scene slow] [worst_slack -min -scene fast]]
