source [file join [file dirname [info script]] common.tcl]

read_physical_libraries
read_db [file join $::env(RESULTS_DIR) $::env(REVISION_BASE).odb]
set block [ord::get_db_block]

set value $::env(REVISION_VALUE)
if {![string is integer -strict $value] || $value < 0 || $value > 15} {
  error "revision $value does not fit INFO bits 19:16"
}

# TIE NETS
set tie_nets {}
foreach {level setting} [list high $::env(TIEHI_CELL_AND_PORT) low $::env(TIELO_CELL_AND_PORT)] {
  lassign $setting master_name pin_name
  set found {}
  foreach inst [$block getInsts] {
    if {[string match *u_revision* [$inst getName]] && [[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one revision tie $master_name, found [llength $found]"
  }
  set net [[[lindex $found 0] findITerm $pin_name] getNet]
  if {$net eq "NULL"} {
    error "the revision's tie $master_name drives no net"
  }
  dict set tie_nets $level $net
}
set level_of [dict create [[dict get $tie_nets high] getName] high [[dict get $tie_nets low] getName] low]

# TRACE
# Walk back from the register's data pin through logic alone. Registers and
# macros end the walk, and any pin that sits on a revision tie net is the bit.
proc tie_loads {data_pin} {
  global level_of
  set found {}
  set seen {}
  set pending [list $data_pin]
  while {[llength $pending]} {
    set pending [lassign $pending iterm]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[dict exists $level_of [$net getName]]} {
      lappend found $iterm
      continue
    }
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set master [[$driver getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        continue
      }
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal]} {
          lappend pending $input
        }
      }
    }
  }
  return $found
}

# GATE LIST
set lines {}
for {set bit 0} {$bit < 4} {incr bit} {
  set register_name "u_config_unit.value_q\[[expr {16 + $bit}]\]"
  set registers {}
  foreach inst [$block getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {[string first $register_name $plain] == 0 && [regexp {^(\$.*)?$} [string range $plain [string length $register_name] end]]
        && [[$inst getMaster] isSequential]} {
      lappend registers $inst
    }
  }
  if {[llength $registers] != 1} {
    error "expected one register $register_name, found [llength $registers]"
  }
  set data_pin [[lindex $registers 0] findITerm D]
  if {$data_pin eq "NULL"} {
    error "$register_name has no D pin"
  }
  set loads [tie_loads $data_pin]
  if {[llength $loads] != 1} {
    error "$register_name: expected one load pin on the revision's tie nets, found [llength $loads]"
  }
  set load [lindex $loads 0]
  set now [dict get $level_of [[$load getNet] getName]]
  set wanted [expr {($value >> $bit) & 1 ? "high" : "low"}]
  set cell [[$load getInst] getName]
  set pin [[$load getMTerm] getName]
  puts [format "Bit %d: %s/%s on the %s tie net, %s" [expr {16 + $bit}] $cell $pin $now \
    [expr {$now eq $wanted ? "kept" : "moved to the $wanted tie net"}]]
  if {$now ne $wanted} {
    lappend lines "$cell $pin [[dict get $tie_nets $wanted] getName]"
  }
}

set file [open $::env(REVISION_GATES) w]
puts $file "# Layout revision $value in INFO bits 19:16"
foreach line $lines {
  puts $file $line
}
close $file
puts "Revision $value: [llength $lines] pins moved, list in $::env(REVISION_GATES)"
