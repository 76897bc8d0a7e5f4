source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

set ::clock_tree_built 1
load_stage_corners 10_drt
set_propagated_clock [all_clocks]

# FILL
# Every row is filled, so that the wells and rails run unbroken between cells.
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# SUPPLIES
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# DATABASE AND NETLIST
# Written before extraction, which drops the router's patches from the database.
save_stage 11_final
write_verilog [file join $::env(RESULTS_DIR) 11_final.v]
write_verilog -include_pwr_gnd [file join $::env(RESULTS_DIR) 11_final_pg.v]

# TIMING
# The router's checker and timing on the extracted wires, as sign-off reads them.
detailed_route -check_only -output_drc [file join $::env(REPORTS_DIR) 11_final_drc.rpt]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $::env(RESULTS_DIR) 11_final.spef]
read_spef [file join $::env(RESULTS_DIR) 11_final.spef]
stage_report 11_final
