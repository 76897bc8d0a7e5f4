# CLOCKS
# The core period in ps is set by the grade, in the flow settings or in sign-off.
set core_period $::env(CORE_CLOCK_PERIOD)
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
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
# Functional operation holds scan shift off.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set fill_inputs [get_ports {fill_valid fill_key[*] fill_qty[*]}]
set market_inputs [get_ports {md_in_valid md_in_data[*]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set control_inputs [get_ports {core_clk ring_clk core_rst_n ring_rst_n scan_en scan_in[*]}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $fill_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $market_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $ring_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $control_inputs

set_load 2 [get_ports fill_ready]
set_load 6 [get_ports {md_out_valid md_out_data[*]}]
set_load 4 [get_ports {rq_valid[*] rq_data[*]}]
set_load 4 [get_ports {ring_out_valid ring_out_data[*]}]
set_load 4 [get_ports {scan_out[*]}]

# FANOUT
# Every net is held to 48 loads. With its share of the wire a load adds about 1.1 fF at SS (r08),
# so 48 loads are about 53 fF, on which a BUFx8 keeps its slew to 105 ps, a tenth of the core
# period, and a BUFx12f to 73 ps. At 64 loads a BUFx8 reaches 138 ps. The tree builder takes the
# limit for its leaves too. The largest leaf of r08, 43 register clock pins on a BUFx12f, had 38 ps
# of slew at SS against the tree's aim of 50 ps.
set_max_fanout 48 [current_design]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# FILL INTERFACE
set_input_delay {*}$core_outside -max 425 $fill_inputs
set_input_delay {*}$core_outside -min 0 $fill_inputs
set_output_delay {*}$core_outside -max 425 [get_ports fill_ready]
set_output_delay {*}$core_outside -min 0 [get_ports fill_ready]

# MARKET DATA
set_input_delay {*}$core_outside -max 530 $market_inputs
set_input_delay {*}$core_outside -min 0 $market_inputs
set_output_delay {*}$core_outside -max 480 [get_ports {md_out_valid md_out_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {md_out_valid md_out_data[*]}]

# REQUOTE RECORDS
set_output_delay {*}$core_outside -max 480 [get_ports {rq_valid[*] rq_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {rq_valid[*] rq_data[*]}]

# RING
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# RESETS AND SCAN
# Chains 0 to 6 shift on the core clock and chain 7 on the ring clock.
set core_scan_inputs [get_ports {core_rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set ring_scan_inputs [get_ports {ring_rst_n scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set ring_scan_outputs [get_ports {scan_out[7]}]
set_input_delay {*}$core_outside -max 500 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_input_delay {*}$ring_outside -max 500 $ring_scan_inputs
set_input_delay {*}$ring_outside -min 0 $ring_scan_inputs
set_output_delay {*}$core_outside -max 500 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_output_delay {*}$ring_outside -max 500 $ring_scan_outputs
set_output_delay {*}$ring_outside -min 0 $ring_scan_outputs

# CROSSINGS
# Both resets are asynchronous and enter each domain through a two-flop synchronizer. The raw reset
# is bounded to one core period so that both domains see it within a cycle of each other.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# No hold check on an asynchronous reset, since it has no clock of its own.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Gray pointers and the ring side's clear flag enter the other domain at a synchronizer's first stage.
# The bound of one core period keeps a pointer's bits within one capture edge of each other. It
# names the data pins alone, so the scan path into the same flop keeps its hold check, and the
# reset synchronizers are left to the bound on the reset ports.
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
