# CLOCK ARRIVALS
# Shared by the clock tree stage and the clock report, so that both measure alike
proc is_register {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  return [expr {($early + $late) / 2.0}]
}

# Clock pins of the registers behind a net, through buffers and gates
proc net_registers {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        lappend pins [sta::db_to_sta_pin $iterm]
      } elseif {![[$inst getMaster] isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

proc gate_registers {gate} {
  return [net_registers [[$gate findITerm GCLK] getNet]]
}
