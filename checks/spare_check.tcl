set failures 0
set shown {}

# A rule on single cells prints its first five failures and counts the rest.
proc fail {rule message} {
  global failures shown
  incr failures
  dict incr shown $rule
  if {[dict get $shown $rule] <= 5 || $rule in {input plan count spread list used}} {
    puts "spare_check: FAIL $rule: $message"
  }
}

proc pass {rule message} {
  puts "spare_check: ok   $rule: $message"
}

proc verdict {} {
  global failures shown def
  dict for {rule count} $shown {
    if {$count > 5 && $rule ni {input plan count spread list used}} {
      puts "spare_check: FAIL $rule: [expr {$count - 5}] more failures"
    }
  }
  if {$failures} {
    puts "spare_check: $failures failures in $def"
    exit 1
  }
  puts "spare_check: passed, $def"
  exit 0
}

# DESIGN
# The final stage's DEF and the plan that detailed placement wrote, unless
# CHECK_DEF and SPARE_PLAN name others.
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : [file join $::env(RESULTS_DIR) $::env(FINAL_STAGE).def]}]
set plan_file [expr {[info exists ::env(SPARE_PLAN)] ? $::env(SPARE_PLAN) : [file join $::env(REPORTS_DIR) 7_dpl_spares.rpt]}]
foreach file [list $def $plan_file] {
  if {![file readable $file]} {
    fail input "$file cannot be read"
  }
}
if {$failures} {
  verdict
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $def

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

# SETTINGS
# Each spare kind and its master, as detailed placement names them.
proc spare_kind {name} {
  regexp {^([A-Z0-9]+?)x[0-9]} $name -> kind
  return [string tolower $kind]
}

set masters [dict create flop $::env(SPARE_FLOP)]
foreach name $::env(SPARE_GATES) {
  dict set masters [spare_kind $name] $name
}
dict set masters tiehi [lindex $::env(TIEHI_CELL_AND_PORT) 0]
dict set masters tielo [lindex $::env(TIELO_CELL_AND_PORT) 0]
set kinds [dict keys $masters]
set rate $::env(SPARE_CLUSTER_CELLS)
set spacing [expr {round($::env(SPARE_SPACING) * $dbu)}]
set radius [expr {round($::env(SPARE_RADIUS) * $dbu)}]

# FENCES
set fences {}
foreach region [$block getRegions] {
  if {[regexp {^(west|lane[0-9]+|east|ring)$} [$region getName]]} {
    dict set fences [$region getName] [$region getBoundaries]
  }
}
if {[dict size $fences] == 0} {
  fail input "$def has no fences"
  verdict
}

# PLAN
# Each fence's cell count at detailed placement gives its clusters, at least
# one for each clock of its registers, and the flops of each clock.
set plan {}
set file [open $plan_file]
while {[gets $file line] >= 0} {
  if {[regexp {^(\S+)\s+([0-9]+)\s+([0-9]+)\s+(.*)$} $line -> fence cells clusters flops]} {
    dict set plan $fence [list $cells $clusters $flops]
  }
}
close $file
dict for {fence entry} $plan {
  lassign $entry cells clusters flops
  set wanted [expr {max(1, round(double($cells) / $rate), [dict size $flops])}]
  if {$clusters != $wanted} {
    fail plan "$fence has $clusters clusters in the plan, $cells cells at one for every $rate give $wanted"
  }
  if {[tcl::mathop::+ {*}[dict values $flops]] != $clusters} {
    fail plan "$fence shares [tcl::mathop::+ {*}[dict values $flops]] flops among its clocks for $clusters clusters"
  }
  if {![dict exists $fences $fence]} {
    fail plan "$fence is in the plan but not in the layout"
  }
}
foreach fence [dict keys $fences] {
  if {![dict exists $plan $fence]} {
    fail plan "$fence has no entry in the plan"
  }
}

# SPARES
# A spare is named spare_FENCE_CLUSTER_KIND. It counts for the fence whose
# boxes hold it whole, whatever its name says.
proc fence_of {box} {
  global fences
  dict for {fence boxes} $fences {
    foreach fence_box $boxes {
      if {[$box xMin] >= [$fence_box xMin] && [$box yMin] >= [$fence_box yMin] &&
          [$box xMax] <= [$fence_box xMax] && [$box yMax] <= [$fence_box yMax]} {
        return $fence
      }
    }
  }
  return ""
}

set spares {}
set clusters {}
set counts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_([a-z0-9]+)_([0-9]+)_([a-z0-9]+)$} $name -> named_fence cluster kind] || ![dict exists $masters $kind]} {
    fail names "$name is no spare kind of the settings"
    continue
  }
  dict set spares $name $inst
  dict lappend clusters ${named_fence}_$cluster $inst
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $masters $kind]} {
    fail masters "$name is a $master, not a [dict get $masters $kind]"
  }
  set fence [fence_of [$inst getBBox]]
  if {$fence ne $named_fence} {
    fail inside "$name of $named_fence stands [expr {$fence eq {} ? {in no fence} : "in $fence"}]"
  }
  if {$fence ne ""} {
    dict incr counts $fence,$kind
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail fixed "$name is [$inst getPlacementStatus]"
  }
}
if {[dict size $spares] == 0} {
  fail input "$def has no spare cells"
  verdict
}

# USED SPARES
source [file join [file dirname [info script]] used_spares.tcl]
lassign [read_used_spares $block] used list_faults
foreach fault $list_faults {
  fail list $fault
}

# CONNECTIONS
# A flop's clock pin hangs on an ungated leaf of its clock's tree, used or
# not. A spare that the list does not name keeps every other input on a tie
# of its own cluster and its output open, and its ties drive spare pins of
# their cluster alone. A listed gate drives a load and has at least one input
# off the ties. A listed flop has D and SE off the ties and QN driving a load.
# A listed tie drives a pin outside its cluster.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "no driver on [$net getName]"
    }
    set inst [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1 || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return "[$inst getName] ([[$inst getMaster] getName])"
    }
    set net [[lindex $inputs 0] getNet]
  }
  return "a net beyond 64 levels"
}

set clock_ports [lmap port {core_clk ring_clk} {expr {[$block findBTerm $port] ne "NULL" ? $port : [continue]}}]
set flop_clocks {}
set used_count 0
dict for {name inst} $spares {
  regexp {^(spare_[a-z0-9]+_[0-9]+)_([a-z0-9]+)$} $name -> prefix kind
  set tie [expr {$kind in {tiehi tielo}}]
  set loads {}
  set untied {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net eq "NULL"} {
      if {$tie} {
        fail tied "$name/$pin drives no net"
      }
    } elseif {[$iterm isOutputSignal] && $tie} {
      foreach load [$net getITerms] {
        if {$load ne $iterm && ![string match ${prefix}_* [[$load getInst] getName]]} {
          lappend loads "$name/$pin also drives [[$load getInst] getName]/[[$load getMTerm] getName]"
        }
      }
      if {[llength [$net getBTerms]]} {
        lappend loads "$name/$pin drives a port"
      }
    } elseif {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend loads "$name/$pin drives [$net getName]"
      }
    } elseif {$net eq "NULL"} {
      fail tied "$name/$pin is on no net"
    } elseif {$kind eq "flop" && $pin eq "CLK"} {
      set source [clock_source $net]
      if {$source ni $clock_ports} {
        fail clock "$name/CLK leads back to $source, not to a clock port through buffers"
      }
      dict set flop_clocks $name $source
    } else {
      set driver [driver_of $net]
      set driver_name [expr {$driver eq "" ? "" : [[$driver getInst] getName]}]
      if {$driver_name ni [list ${prefix}_tiehi ${prefix}_tielo]} {
        dict set untied $pin "$name/$pin is on [$net getName], not on a tie of its cluster"
      }
    }
  }

  if {![dict exists $used $name]} {
    foreach load $loads {
      fail [expr {$tie ? "tied" : "open"}] $load
    }
    foreach message [dict values $untied] {
      fail tied $message
    }
    continue
  }
  set unused {}
  if {$kind eq "flop"} {
    foreach pin {D SE} {
      if {![dict exists $untied $pin]} {
        lappend unused "$pin on a tie"
      }
    }
  } elseif {!$tie && [dict size $untied] == 0} {
    lappend unused "every input on a tie"
  }
  if {[llength $loads] == 0} {
    lappend unused [expr {$tie ? "drives pins of its cluster alone" : "output open"}]
  }
  if {[llength $unused]} {
    fail used "$name is listed but unused ([join $unused {, }])"
  } else {
    incr used_count
  }
}

# PLACEMENT
# Every cell stands within SPARE_RADIUS of its cluster's centre. Clusters of
# a fence stand at least SPARE_SPACING apart, and a fence with two or more has
# clusters in both halves of its longer side.
set centres {}
set widest {}
dict for {cluster insts} $clusters {
  set xs [lmap inst $insts {expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}}]
  set ys [lmap inst $insts {expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  foreach inst $insts cell_x $xs cell_y $ys {
    set distance [expr {hypot($cell_x - $x, $cell_y - $y)}]
    if {$distance > $radius} {
      fail cluster "[$inst getName] stands [um $distance] um from its cluster's centre"
    }
    set fence [fence_of [$inst getBBox]]
    if {$fence ne "" && (![dict exists $widest $fence] || $distance > [dict get $widest $fence])} {
      dict set widest $fence $distance
    }
  }
  set fence [fence_of [odb::Rect x $x $y [expr {$x + 1}] [expr {$y + 1}]]]
  if {$fence ne ""} {
    dict lappend centres $fence [list $cluster $x $y]
  }
}

set spread {}
dict for {fence boxes} $fences {
  set points [expr {[dict exists $centres $fence] ? [dict get $centres $fence] : {}}]
  set closest ""
  foreach first $points {
    foreach second $points {
      if {[string compare [lindex $first 0] [lindex $second 0]] >= 0} {
        continue
      }
      set distance [expr {hypot([lindex $first 1] - [lindex $second 1], [lindex $first 2] - [lindex $second 2])}]
      if {$closest eq "" || $distance < $closest} {
        set closest $distance
      }
      if {$distance < $spacing} {
        fail spread "[lindex $first 0] and [lindex $second 0] stand [um $distance] um apart"
      }
    }
  }
  set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  if {$x_max - $x_min >= $y_max - $y_min} {
    set axis 1
    set middle [expr {($x_min + $x_max) / 2.0}]
  } else {
    set axis 2
    set middle [expr {($y_min + $y_max) / 2.0}]
  }
  set low [llength [lmap point $points {expr {[lindex $point $axis] < $middle ? 1 : [continue]}}]]
  set high [expr {[llength $points] - $low}]
  if {[llength $points] >= 2 && ($low == 0 || $high == 0)} {
    fail spread "$fence has all [llength $points] clusters in one half of its [expr {$axis == 1 ? {width} : {height}}]"
  }
  dict set spread $fence [list $low $high [expr {$closest eq "" ? "-" : [um $closest]}]]
}

# TABLE
puts ""
puts [format "%-6s %5s %5s  %s" fence plan found [join [lmap kind $kinds {format %5s $kind}] " "]]
set totals {}
dict for {fence boxes} $fences {
  set planned [expr {[dict exists $plan $fence] ? [lindex [dict get $plan $fence] 1] : 0}]
  set found [expr {[dict exists $centres $fence] ? [llength [dict get $centres $fence]] : 0}]
  set row {}
  set wrong {}
  foreach kind $kinds {
    set count [expr {[dict exists $counts $fence,$kind] ? [dict get $counts $fence,$kind] : 0}]
    lappend row [format %5d $count]
    dict incr totals $kind $count
    if {$count != $planned} {
      lappend wrong "$count $kind"
    }
  }
  if {[llength $wrong]} {
    fail count "$fence has [join $wrong {, }] where the plan has $planned of each"
  }
  puts [format "%-6s %5d %5d  %s" $fence $planned $found [join $row " "]]
}
puts [format "%-6s %5s %5s  %s" total "" "" [join [lmap kind $kinds {format %5d [dict get $totals $kind]}] " "]]

puts ""
puts [format "%-6s %-24s %-24s %7s %8s %8s" fence "flops by clock, plan" found halves closest widest]
dict for {fence boxes} $fences {
  set planned [expr {[dict exists $plan $fence] ? [lindex [dict get $plan $fence] 2] : {}}]
  set found {}
  dict for {name clock} $flop_clocks {
    if {[fence_of [[dict get $spares $name] getBBox]] eq $fence} {
      dict incr found $clock
    }
  }
  foreach clock [lsort -unique [concat [dict keys $planned] [dict keys $found]]] {
    set want [expr {[dict exists $planned $clock] ? [dict get $planned $clock] : 0}]
    set have [expr {[dict exists $found $clock] ? [dict get $found $clock] : 0}]
    if {$want != $have} {
      fail count "$fence has $have spare flops on $clock, the plan $want"
    }
  }
  lassign [dict get $spread $fence] low high closest
  set cell_distance [expr {[dict exists $widest $fence] ? [um [dict get $widest $fence]] : "-"}]
  puts [format "%-6s %-24s %-24s %7s %8s %8s" $fence $planned $found $low/$high $closest $cell_distance]
}
puts "Halves: cluster centres in the lower and upper half of the fence's longer side. Closest:"
puts "least distance between cluster centres (um). Widest: greatest distance of a cell from its"
puts "cluster's centre (um)."
puts ""
pass spares "[dict size $spares] cells in [dict size $clusters] clusters checked"
if {[llength $list_faults] == 0 && $used_count == [dict size $used]} {
  pass used [expr {$used_count ? "$::env(USED_SPARES) lists $used_count spares, each of them used" : "$::env(USED_SPARES) lists no spare"}]
}
verdict
