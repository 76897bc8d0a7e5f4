source [file join [file dirname [info script]] .. flow common.tcl]

set failures 0

proc fail {rule message} {
  global failures
  incr failures
  puts "flow_check: FAIL $rule: $message"
}

# DESIGN
# The placed design with the flow's constraints. The run is strict, so a constraint that matches
# nothing stops it here.
load_stage 7_dpl
set block [ord::get_db_block]

# CONSTRAINTS
# Every gap that check_setup counts is a failure: inputs or outputs without a delay, unclocked or
# doubly clocked registers, unconstrained endpoints, loops and clock gates without a gating check.
set report [file join $::env(REPORTS_DIR) flow_check_setup.rpt]
check_setup -verbose > $report
set file [open $report]
set lines [split [read $file] "\n"]
close $file
foreach line $lines {
  if {[regexp {^\s*$} $line]} {
    continue
  }
  if {[regexp {^(Warning|Error)} $line]} {
    fail constraints $line
  }
}

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  fail placement $message
}

# MACROS
# Each macro lies whole inside the core, in a legal orientation, and clear of every other macro.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail macros "$name is [$macro getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macros "$name reaches outside the core"
  }
  if {[$macro getOrient] ni {R0 R180 MX MY}} {
    fail macros "$name is turned [$macro getOrient]"
  }
  foreach other $macros {
    if {$other eq $macro || [string compare [$other getName] $name] <= 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail macros "$name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
# Every supply pin of every cell and macro is on a net, and each supply net is one connected grid.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 5} {
        fail supplies "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}
if {$open_pins > 5} {
  fail supplies "[expr {$open_pins - 5}] more supply pins are on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail supplies "$net: $message"
  }
}

# VERDICT
if {$failures} {
  puts "flow_check: $failures failures"
  exit 1
}
puts "flow_check: passed, [llength $macros] macros"
exit 0
