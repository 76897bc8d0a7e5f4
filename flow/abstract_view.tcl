source [file join [file dirname [info script]] common.tcl]

read_db [file join $::env(RESULTS_DIR) $::env(FINAL_STAGE).odb]
set view [file join $::env(VIEWS_DIR) $::env(DESIGN_NAME)]

# ABSTRACT
# Pins as drawn, and every layer that the block uses blocked over the whole die
write_abstract_lef -bloat_occupied_layers $view.lef

# NETLIST
# Taps, fillers and decaps have no function and are left out
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $view.v
