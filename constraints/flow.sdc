source constraints/func.sdc

# MODE
# The flow leaves scan_en free, so that repair also sees the shift paths and pads their hold.
unset_case_analysis [get_ports scan_en]

# SCAN ENABLE
# scan_en changes only between modes and reaches the flops of both clocks, so it is bounded to one
# core period from the port, as the resets are, and its tree gets no hold repair.
# Its input delay counts from the clock port, not from the mean register arrival, since the bound
# ignores clock latency at the registers.
set_input_delay -clock core_clk -max 500 [get_ports scan_en]
set_input_delay -clock core_clk -min 0 [get_ports scan_en]
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
