# CLOCKS
# Both clocks shift at 100 MHz from the tester, with no fixed phase between them.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# MODE
# Shift mode holds scan_en high, so every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets inactive while the chains shift. The synchronizers' first flops take
# their scan input then, so the raw reset reaches no register in this mode.
set_case_analysis 1 [get_ports {core_rst_n ring_rst_n}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# FANOUT
# The same limit as in functional mode, since both modes time one layout.
set_max_fanout 48 [current_design]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# CORE CLOCK PORTS
# Chains 0 to 6 shift on the core clock and chain 7 on the ring clock.
set core_inputs [get_ports {core_rst_n fill_valid fill_key[*] fill_qty[*] md_in_valid md_in_data[*] scan_en
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {fill_ready md_out_valid md_out_data[*] rq_valid[*] rq_data[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 2500 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2500 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# RING CLOCK PORTS
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*] scan_in[7]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[7]}]
set_input_delay {*}$ring_outside -max 2500 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2500 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# CROSSINGS
# The bounds are those of functional mode, one core period of the grade.
set core_period $::env(CORE_CLOCK_PERIOD)

# Gray pointers and the ring side's clear flag enter the other domain at a synchronizer's first stage.
# The bound of one core period keeps a pointer's bits within one capture edge of each other. It
# names the data pins alone, so the scan path into the same flop keeps its hold check.
set synchronizer_inputs [get_pins u_config_cdc.*meta_q*/D]
set_max_delay $core_period -ignore_clock_latency -to $synchronizer_inputs
# No hold check into a synchronizer, since the clocks are asynchronous.
set_false_path -hold -to $synchronizer_inputs

# FIFO words are read by the other domain only once the synchronized write pointer shows them, which
# is at least two capture edges after they were written. The bound of one core period leaves that
# margin whole.
set command_words [get_cells *g_cmd_entry*entry_q*]
set response_words [get_cells *g_rsp_entry*entry_q*]
set_max_delay $core_period -ignore_clock_latency -from $command_words -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from $response_words -to [get_clocks ring_clk]
# No hold check on a FIFO word read by the other domain, since it is held still while read.
set_false_path -hold -from $command_words -to [get_clocks core_clk]
set_false_path -hold -from $response_words -to [get_clocks ring_clk]
