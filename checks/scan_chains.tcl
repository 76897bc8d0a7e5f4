read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(SCAN_NETLIST)

# The trace needs the cells' pins only, not their timing
suppress_message ORD 2011
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A flop's clock is the port that its clock pin leads back to, through the
# tree's buffers and clock gates.
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "no port"
    }
    set inst [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[set clock_pin [$inst findITerm CLK]] ne "NULL"} {
      set net [$clock_pin getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return "no port"
    }
  }
  return "no port"
}

# TRACE
# Each chain is followed back from its scan output to the input that feeds
# it, through buffers, inverters and scan flops (SI to QN, which inverts).
set errors {}
set on_chain {}
set members {}
set plusargs {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops 0
  set inversions 0
  set buffers 0
  set source ""
  while {$net ne "NULL"} {
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    set driver [driver_of $net]
    if {$driver eq ""} {
      set source [lsearch -inline -glob $ports scan_in*]
      if {$source eq ""} {
        set source "net [$net getName] without a driver"
      }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master]} {
      if {[dict exists $on_chain [$inst getName]]} {
        set source "[$inst getName], already on chain [dict get $on_chain [$inst getName]]"
        break
      }
      dict set on_chain [$inst getName] $chain
      dict lappend members $chain $inst
      incr flops
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      incr buffers
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      set source "[$inst getName] ($master)"
      break
    }
  }
  if {$source ne "scan_in\[$chain\]"} {
    lappend errors "chain $chain: starts at $source, not at scan_in\[$chain\]"
  }
  puts [format "Chain %d: %5d flops, %5d inversions, %3d buffers, from %s" $chain $flops $inversions $buffers $source]
  lappend plusargs "+chain${chain}_length=$flops" "+chain${chain}_inversions=$inversions"
}

# COVERAGE
# Every scan flop must sit on exactly one chain. A spare flop that the list
# names sits on one chain whose other flops share its clock, and every other
# spare flop on none.
source [file join [file dirname [info script]] used_spares.tcl]
lassign [read_used_spares $block] used list_faults
foreach fault $list_faults {
  lappend errors "list: $fault"
}

set scan_flops 0
set spare_flops 0
set missed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
      continue
    }
    if {![dict exists $used $name]} {
      if {[dict exists $on_chain $name]} {
        lappend errors "spare $name is on chain [dict get $on_chain $name] but not listed"
      }
      continue
    }
    if {![dict exists $on_chain $name]} {
      lappend errors "spare $name is listed but on no chain"
      continue
    }
    set chain [dict get $on_chain $name]
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    set chain_clocks [lsort -unique [lmap flop [dict get $members $chain] {
      expr {[string match spare_* [$flop getName]] ? [continue] : [clock_root [[$flop findITerm CLK] getNet]]}
    }]]
    if {$chain_clocks ne [list $clock]} {
      lappend errors "spare $name of $clock is on chain $chain, whose flops are on [join $chain_clocks { and }]"
      continue
    }
    puts "Spare flop: $name on chain $chain of $clock"
    incr spare_flops
    continue
  }
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      incr missed
      if {$missed <= 10} {
        lappend errors "[$inst getName] is on no chain"
      }
    }
  }
}
puts "Scan flops: $scan_flops and $spare_flops used spare flops, on chains: [dict size $on_chain]"
if {$missed > 10} {
  lappend errors "[expr {$missed - 10}] more scan flops are on no chain"
}

set file [open $::env(SCAN_PLUSARGS) w]
puts $file [join $plusargs \n]
close $file

foreach error $errors {
  puts "Error: $error"
}
if {[llength $errors]} {
  exit 1
}
