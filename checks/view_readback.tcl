set side $::env(READBACK_SIDE)
set results [open $::env(READBACK_RESULTS) w]

proc emit {args} {
  puts $::results [join $args \t]
}

# PORT GROUPS
# As the functional constraints budget them. The clock ports belong to none.
set groups {
  fill_in {fill_valid fill_key[*] fill_qty[*]}
  fill_ready {fill_ready}
  md_in {md_in_valid md_in_data[*]}
  md_out {md_out_valid md_out_data[*]}
  rq_out {rq_valid[*] rq_data[*]}
  ring_in {ring_in_valid ring_in_data[*]}
  ring_out {ring_out_valid ring_out_data[*]}
  core_reset {core_rst_n}
  ring_reset {ring_rst_n}
  scan_enable {scan_en}
  core_scan_in {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
  ring_scan_in {scan_in[7]}
  core_scan_out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
  ring_scan_out {scan_out[7]}
}
set clock_ports {core_clk ring_clk}

if {$side eq "views"} {
  # TOP
  # The corner's cell libraries give the driving cells
  read_lef $::env(TECH_LEF)
  read_lef $::env(VIEW).lef
  foreach lib $::env(READBACK_LIBS) {
    read_liberty $lib
  }
  read_liberty $::env(VIEW)_$::env(READBACK_CORNER).lib

  # One instance of the block, each signal pin of the abstract on a top port
  # of the same name
  set master [[ord::get_db] findMaster $::env(DESIGN_NAME)]
  if {$master eq "NULL"} {
    error "the abstract holds no macro $::env(DESIGN_NAME)"
  }
  set buses {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set direction [string map {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
    if {[regexp {^(.+)\[(\d+)\]$} [$mterm getName] -> bus bit]} {
      dict lappend buses $bus [list $bit $direction]
    } else {
      dict set buses [$mterm getName] [list [list "" $direction]]
    }
  }
  set top [file join [file dirname $::env(READBACK_RESULTS)] readback_top_$::env(READBACK_CORNER).v]
  set verilog [open $top w]
  puts $verilog "module readback_top ([join [dict keys $buses] {, }]);"
  dict for {bus bits} $buses {
    set direction [lindex $bits 0 1]
    set indices [lmap bit $bits {lindex $bit 0}]
    if {$indices eq [list ""]} {
      puts $verilog "  $direction $bus;"
    } else {
      puts $verilog "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $bus;"
    }
  }
  puts $verilog "  $::env(DESIGN_NAME) u_block ([join [lmap bus [dict keys $buses] {format .%s(%s) $bus $bus}] {, }]);"
  puts $verilog "endmodule"
  close $verilog
  read_verilog $top
  link_design readback_top
} else {
  # ROUTED BLOCK
  foreach lib $::env(READBACK_LIBS) {
    read_liberty $lib
  }
  read_db $::env(READBACK_DB)
  read_spef $::env(READBACK_SPEF)
}

# CONSTRAINTS
# The routed block reads the functional constraints as sign-off does. The
# extraction is read again after them, since set_load does not reach a net
# whose reduced model an arrival has already made.
if {$side eq "flat"} {
  set ::clock_tree_built 1
  read_sdc $::env(READBACK_SDC)
  set_propagated_clock [all_clocks]
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
  read_spef $::env(READBACK_SPEF)
}

# At the top the constraints are read in an interpreter of their own, which
# records each command. Ports become lists headed by @ports, objects inside
# the block @inside, and the budgets' reference register @mean.
proc recorded_ports {args} {
  set names [lmap port [get_ports {*}$args] {get_full_name $port}]
  if {![llength $names]} {
    error "get_ports $args matches no port of the top"
  }
  return [list @ports {*}$names]
}

proc record {command args} {
  lappend ::recorded [list $command $args]
}

proc refuse {command args} {
  error "the constraints hold '$command', which the readback does not know"
}

if {$side eq "views"} {
  set recorded {}
  set reader [interp create]
  $reader eval {
    foreach command [info commands] {
      if {$command ni {set expr list lindex lrange llength foreach if for incr lappend concat join string format
        lmap dict info rename proc return error unknown}} {
        rename $command {}
      }
    }
    proc at_mean_arrival {clock} {
      return [list -clock $clock -reference_pin @mean]
    }
    proc source {file} {
      if {![string match */sdc.tcl $file]} {
        error "the constraints source $file"
      }
    }
  }
  $reader alias get_ports recorded_ports
  foreach command {get_pins get_cells get_nets get_lib_cells current_design} {
    $reader alias $command list @inside
  }
  $reader alias all_clocks list @clocks
  $reader alias get_clocks list @clocks
  foreach command {create_clock set_clock_uncertainty set_timing_derate set_case_analysis set_driving_cell set_load
    set_input_delay set_output_delay set_max_delay set_false_path set_max_fanout} {
    $reader alias $command record $command
  }
  $reader alias unknown refuse
  set sdc [open $::env(READBACK_SDC)]
  $reader eval [read $sdc]
  close $sdc
  interp delete $reader
}

proc objects {word} {
  switch -- [lindex $word 0] {
    @ports {return [get_ports [lrange $word 1 end]]}
    @clocks {return [expr {[llength $word] > 1 ? [get_clocks [lrange $word 1 end]] : [all_clocks]}]}
    default {return $word}
  }
}

# Sign-off counts a budget from the clock arrival at the register nearest
# the mean, late for setup and early for hold. The top has no such register,
# so the budget moves by that arrival instead (READBACK_LATENCY, in ps, gives
# early and late for each clock).
proc budget {command arguments} {
  set at [lsearch -exact $arguments -reference_pin]
  set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
  set arguments [lreplace $arguments $at $at+1]
  set value [lindex $arguments end-1]
  if {![string is double -strict $value]} {
    error "$command $arguments has no delay before its ports"
  }
  set sides [lmap flag {-max -min} {if {$flag in $arguments} {set flag} else continue}]
  if {![llength $sides]} {
    set sides {-max -min}
  }
  foreach flag $sides {
    set shift [lindex [dict get $::env(READBACK_LATENCY) $clock] [expr {$flag eq "-max"}]]
    set delay [expr {$command eq "set_input_delay" ? $value + $shift : $value - $shift}]
    $command $flag {*}[lmap word [lreplace $arguments end-1 end-1 $delay] {
      if {$word in {-max -min}} continue
      objects $word
    }]
  }
}

# Exceptions on objects inside the block are left to the model, which was
# written with them. The derates are kept, since the model's delay arcs are
# written without them.
if {$side eq "views"} {
  set skipped 0
  foreach call $recorded {
    lassign $call command arguments
    if {"@inside" in [lmap word $arguments {lindex $word 0}]} {
      incr skipped
    } elseif {$command in {set_input_delay set_output_delay} && "@mean" in $arguments} {
      budget $command $arguments
    } else {
      $command {*}[lmap word $arguments {objects $word}]
    }
  }
  set_propagated_clock [all_clocks]
  puts "readback: [expr {[llength $recorded] - $skipped}] constraints at the top, $skipped inside the block left to the model"
}

# SLACKS
# The worst end of all path groups. An end bounded by set_max_delay or
# set_min_delay is marked, since such a bound reaches the model's arcs only
# with the clock latency inside them.
proc worst {analysis args} {
  set found {}
  foreach end [sta::find_timing_paths -path_delay $analysis -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$found eq "" || $slack < [lindex $found 0]} {
      set kind [expr {[$end is_path_delay] ? "bound" : "budget"}]
      set found [list $slack $kind [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]]
    }
  }
  return $found
}

set grouped {}
dict for {group patterns} $groups {
  foreach port [get_ports -quiet $patterns] {
    set name [get_full_name $port]
    if {[dict exists $grouped $name]} {
      error "$name is in groups [dict get $grouped $name] and $group"
    }
    dict set grouped $name $group
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] in {input output} && $name ni $clock_ports && ![dict exists $grouped $name]} {
    emit ungrouped $name
  }
}

dict for {name group} $grouped {
  set port [get_ports $name]
  set from [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach {analysis check} {max setup min hold} {
    set found [worst $analysis $from $port]
    if {$found eq ""} {
      emit untimed $group $name $check
    } else {
      emit slack $group $name $check {*}$found
    }
  }
}

# REFERENCE REGISTERS
# The register each budget of the routed block counts from, and its clock
# arrival in ps (mean, early, late)
if {$side eq "flat"} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set pin $::clock_arrival::chosen($key)
    set clock [lindex [split $key ,] 0]
    set vertex [lindex [$pin vertices] 0]
    set times [list [lindex [dict get [::clock_arrival::at_vertex $vertex rise] $clock] 1]]
    foreach analysis {min max} {
      dict for {edge arrival} [::clock_arrival::edges $vertex rise $analysis] {
        if {[lindex $edge 0] eq $clock && [lindex $edge 2] eq "rise"} {
          lappend times $arrival
        }
      }
    }
    emit reference $clock [get_full_name $pin] {*}[lmap time $times {format %.4f [expr {$time * 1e12}]}]
  }
}

emit end
close $results
puts "readback: $side $::env(READBACK_CORNER), [dict size $grouped] ports"
