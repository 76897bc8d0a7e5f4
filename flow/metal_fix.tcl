source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

set stage $::env(METAL_FIX_STAGE)
set hold $::env(METAL_FIX_HOLD)
proc stage_file {suffix} {
  return [file join $::env(RESULTS_DIR) $::env(METAL_FIX_STAGE)$suffix]
}

proc set_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc route_nets {report} {
  detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc [file join $::env(REPORTS_DIR) $report] \
    -verbose 1
}

proc total_wire {} {
  set length 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr length [$wire getLength]
    }
  }
  return $length
}

# The DEF's NETS section as a dict of each net's whole entry, in the file's order
proc def_nets {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text]
  if {$start < 0 || $end < 0} {
    error "$path has no NETS section"
  }
  set head_end [string first "\n" $text [expr {$start + 1}]]
  set nets [dict create]
  set name ""
  foreach line [split [string range $text [expr {$head_end + 1}] $end] "\n"] {
    if {[regexp {^\s*- (\S+)} $line -> next]} {
      set name $next
      dict set nets $name ""
    }
    if {$name ne ""} {
      dict append nets $name "$line\n"
    }
  }
  return [list [string range $text 0 $head_end] $nets [string range $text [expr {$end + 1}] end]]
}

proc wiring {entry} {
  set routed [string first "+ ROUTED" $entry]
  if {$routed < 0} {
    return ""
  }
  return [regsub -all {\s+} [string range $entry $routed end] " "]
}

proc read_lines {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  return $lines
}

switch $::env(METAL_FIX_STEP) {
  connect {
    set ::clock_tree_built 1
    load_stage_corners $::env(METAL_FIX_BASE)
    set_propagated_clock [all_clocks]
    set_layers
    set block [ord::get_db_block]

    # SNAPSHOT
    # Every cell's master, place and orientation, and what is kept from repair, so that the last step
    # can show that no cell changed and set dont_touch again after the DEF round trip.
    set cells {}
    foreach inst [$block getInsts] {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
        [$inst isDoNotTouch]]
    }
    set kept_nets [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? [$net getName] : [continue]}}]
    set file [open [stage_file _base.txt] w]
    puts $file [list [total_wire] $cells $kept_nets]
    close $file

    # GATE LIST
    # Each line connects one pin to one net, and a net that does not exist yet is made. A spare's pins
    # may go anywhere, and any other cell may only have an input moved. Names keep their
    # backslashes, so a line is split on blanks and not read as a Tcl list.
    set gates $::env(METAL_FIX_GATES)
    set file [open $gates]
    set text [read $file]
    close $file
    set lines {}
    set number 0
    foreach line [split $text "\n"] {
      incr number
      set fields [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
      if {[llength $fields] == 0} {
        continue
      }
      if {[llength $fields] != 3} {
        error "$gates line $number: expected cell, pin and net: $line"
      }
      lappend lines [list $number {*}$fields]
    }
    if {[llength $lines] == 0} {
      error "$gates has no connection"
    }

    if {!$hold} {
      global_route -start_incremental
    }

    set touched {}
    set spares {}
    set sinks 0
    set created 0
    foreach entry $lines {
      lassign $entry number name pin_name net_name
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "gate list line $number: no cell $name"
      }
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL"} {
        error "gate list line $number: $name has no pin $pin_name"
      }
      set spare [string match spare_* $name]
      if {!$spare && ![$iterm isInputSignal]} {
        error "gate list line $number: $name/$pin_name is not a spare's pin or a sink"
      }
      if {$spare} {
        dict set spares $name 1
      } else {
        incr sinks
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        incr created
      } elseif {[$net isSpecial]} {
        error "gate list line $number: $net_name is a supply net"
      }

      # Spares, ties and tie nets are kept from repair, and the database refuses to move a pin of
      # such a cell until that is cleared.
      $inst setDoNotTouch 0
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        $old setDoNotTouch 0
        dict set touched [$old getName] $old
        $iterm disconnect
      }
      $net setDoNotTouch 0
      $iterm connect $net
      dict set touched $net_name $net
    }

    # DRIVERS
    # Every touched net keeps one driver, so that a misspelt net name shows
    dict for {name net} $touched {
      set drivers 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          incr drivers
        }
      }
      if {$drivers > 1} {
        error "net $name has $drivers drivers after the gate list"
      }
      if {$drivers == 0 && [llength [$net getITerms]] && [llength [$net getBTerms]] == 0} {
        error "net $name has loads and no driver after the gate list"
      }
    }

    # TOUCHED NETS
    foreach net [dict values $touched] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set file [open [stage_file _touched.txt] w]
    puts $file [join [dict keys $touched] "\n"]
    close $file
    puts "Metal fix: [llength $lines] connections, [dict size $spares] spares used, $sinks sinks moved,\
      $created nets made, [dict size $touched] nets touched"
    write_def [stage_file _connected.def]

    # Without holding, the router reaches every net from the database, as release 1.4's stage did
    if {!$hold} {
      global_route -end_incremental
      route_nets ${stage}_violations.rpt
      write_def [stage_file _routed.def]
    }
  }

  route {
    # SCRATCH ROUTE
    # Every routed net that the list does not touch becomes special, its wire turned into special
    # wires of the same shapes, so that the router treats it as fixed metal and routes the touched
    # nets alone. The held nets cannot be made ordinary again, so this copy read from the DEF is
    # thrown away and only the touched nets' wiring is taken from it.
    set ::clock_tree_built 1
    read_corner_libraries
    read_physical_libraries
    read_def [stage_file _connected.def]
    read_sdc $::env(SDC_FILE)
    source $::env(SET_RC_TCL)
    set_propagated_clock [all_clocks]
    set_layers
    set block [ord::get_db_block]

    set touched {}
    foreach name [read_lines [stage_file _touched.txt]] {
      dict set touched $name 1
    }
    set held 0
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {$wire eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
      }
      set special_wire [odb::dbSWire_create $net ROUTED]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set box [$via getBBox]
          odb::dbSBox_create $special_wire $via [expr {[$shape xMin] - [$box xMin]}] \
            [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
          odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] NONE
        }
      }
      odb::dbWire_destroy $wire
      $net setSpecial
      incr held
    }
    puts "Metal fix: $held nets held as special wires, [dict size $touched] routed"

    global_route
    route_nets ${stage}_violations.rpt
    write_def [stage_file _routed.def]
  }

  finish {
    # SPLICE
    # The touched nets' entries from the scratch route replace theirs in the connected DEF, so
    # that every other net keeps its wiring as written.
    set touched [read_lines [stage_file _touched.txt]]
    if {$hold} {
      lassign [def_nets [stage_file _connected.def]] head nets tail
      lassign [def_nets [stage_file _routed.def]] - routed -
      foreach name $touched {
        if {![dict exists $routed $name] || [wiring [dict get $routed $name]] eq ""} {
          error "the scratch route left $name without wires"
        }
        dict set nets $name [dict get $routed $name]
      }
      set file [open [stage_file _spliced.def] w]
      puts -nonewline $file "$head[join [dict values $nets] ""]$tail"
      close $file
      set layout [stage_file _spliced.def]
    } else {
      set layout [stage_file _routed.def]
    }

    set ::clock_tree_built 1
    read_corner_libraries
    read_physical_libraries
    read_def $layout
    read_sdc $::env(SDC_FILE)
    source $::env(SET_RC_TCL)
    set_propagated_clock [all_clocks]
    set block [ord::get_db_block]

    # UNCHANGED CELLS
    # The change is metal only: no cell was added, removed, resized or moved
    set file [open [stage_file _base.txt]]
    lassign [read $file] wire_before cells kept_nets
    close $file
    set changed {}
    set count 0
    foreach inst [$block getInsts] {
      incr count
      set name [$inst getName]
      if {![dict exists $cells $name]} {
        lappend changed $name
        continue
      }
      lassign [dict get $cells $name] master x y orient kept
      if {[[$inst getMaster] getName] ne $master || [list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        lappend changed $name
      }
      $inst setDoNotTouch $kept
    }
    if {[llength $changed] || $count != [dict size $cells]} {
      error "cells changed by the metal fix: [lrange $changed 0 9]"
    }
    foreach name $kept_nets {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        $net setDoNotTouch 1
      }
    }
    puts [format "Metal fix wire length: %.1f um before, %.1f um after" [microns $wire_before] [microns [total_wire]]]

    # DATABASE AND NETLIST
    save_stage $stage
    write_verilog [stage_file .v]

    # ROUTED AGAIN
    # Nets whose wiring differs from the base DEF beyond those that the list touches
    lassign [def_nets [file join $::env(RESULTS_DIR) $::env(METAL_FIX_BASE).def]] - before -
    lassign [def_nets [stage_file .def]] - after -
    set others {}
    dict for {name entry} $after {
      if {$name in $touched} {
        continue
      }
      if {![dict exists $before $name] || [wiring [dict get $before $name]] ne [wiring $entry]} {
        lappend others $name
      }
    }
    set clocks [llength [lmap name $others {expr {[[$block findNet $name] getSigType] eq "CLOCK" ? $name : [continue]}}]]
    set file [open [file join $::env(REPORTS_DIR) ${stage}_rerouted.txt] w]
    puts $file [join $others "\n"]
    close $file
    puts "Metal fix: [llength $touched] nets touched, [llength $others] others routed again ($clocks on clocks),\
      [expr {$hold ? "others held" : "others not held"}]"
    if {$hold && [llength $others]} {
      error "held nets changed their wiring: [lrange $others 0 9]"
    }

    # ROUTING RULES
    # The router's report stays empty while nothing is left to mend
    set drc_report [file join $::env(REPORTS_DIR) ${stage}_drc.rpt]
    detailed_route -check_only -output_drc $drc_report
    if {[file size $drc_report] > 0} {
      error "the metal fix leaves routing violations, see $drc_report"
    }

    # TIMING
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef [stage_file .spef]
    foreach corner {slow fast} {
      read_spef -corner $corner [stage_file .spef]
    }
    stage_report $stage
  }

  default {
    error "unknown metal fix step $::env(METAL_FIX_STEP)"
  }
}
