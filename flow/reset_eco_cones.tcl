read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# The cones need the cells' pins only, not their timing
suppress_message ORD 2011
read_verilog $::env(ECO_NETLIST)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]

# REGISTERS OF 1.1
set file [open $::env(BASE_NETLIST)]
set base_registers {}
foreach {line name} [regexp -all -inline -line {^\s*DFF\S+\s+\\?(\S+)\s*\(} [read $file]] {
  dict set base_registers $name 1
}
close $file
puts "Registers of 1.1: [dict size $base_registers]"

# Names in the database escape the brackets of bus bits
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc is_register {inst} {
  return [string match DFF* [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_list {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] in {SIGNAL CLOCK}} {
      lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  return $pins
}

# NEW AND CHANGED REGISTERS
# A changed register is one of 1.1 whose next state the patch rewrites; its
# cone is taken whole from the corrected synthesis too.
set registers {}
set changed {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set name [plain [$inst getName]]
  if {![dict exists $base_registers $name]} {
    lappend registers $inst
  } elseif {[regsub {\$.*$} $name {}] in $::env(ECO_CHANGED_REGISTERS)} {
    lappend changed $inst
  }
}
if {[llength $changed] != [llength $::env(ECO_CHANGED_REGISTERS)]} {
  error "changed registers found: [lmap inst $changed {$inst getName}], listed: $::env(ECO_CHANGED_REGISTERS)"
}

# CONES
# Each new or changed register's D is traced back through gates to registers and ports.
# A new register on the way is a cone of its own, and a clock gate or macro
# there is not expected.
set gates {}
set inputs {}
set pending {}
foreach register [concat $registers $changed] {
  lappend pending [[$register findITerm D] getNet]
}
set seen {}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set ports [$net getBTerms]
  if {[llength $ports]} {
    dict set inputs [$net getName] "port [[lindex $ports 0] getName]"
    continue
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    error "net [$net getName] in a new register's cone has no driver"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[is_register $inst]} {
    if {[dict exists $base_registers [plain [$inst getName]]]} {
      dict set inputs [$net getName] "register [$inst getName]/[[$driver getMTerm] getName]"
    }
    continue
  }
  if {[string match ICG* $master] || [[$inst getMaster] isBlock]} {
    error "cone of a new register reaches [$inst getName] ($master)"
  }
  dict set gates [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}

# TABLE
set table [open $::env(ECO_CONES) w]
puts $table "# New and changed registers and the gates of their fan-in cones in [file tail $::env(ECO_NETLIST)]."
puts $table "# Nets are the synthesized netlist's; 'input' lines name the 1.1 register or port behind a net."
puts $table ""
foreach register [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] {
  set clock [[$register findITerm CLK] getNet]
  if {![llength [$clock getBTerms]]} {
    error "new register [$register getName] is not clocked straight from a clock port"
  }
  puts $table [join [list register [$register getName] [[$register getMaster] getName] {*}[pin_list $register]]]
}
foreach register $changed {
  puts $table "changed [$register getName] D=[[[$register findITerm D] getNet] getName]"
}
puts $table ""
foreach name [lsort [dict keys $gates]] {
  set inst [dict get $gates $name]
  puts $table [join [list gate $name [[$inst getMaster] getName] {*}[pin_list $inst]]]
}
puts $table ""
foreach net [lsort [dict keys $inputs]] {
  puts $table "input $net [dict get $inputs $net]"
}
close $table
puts "Cones: [llength $registers] new registers, [llength $changed] changed, [dict size $gates] gates, [dict size $inputs] inputs"
