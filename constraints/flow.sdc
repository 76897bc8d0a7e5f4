source constraints/func.sdc

# MODE
# The flow leaves scan_en free, so that repair also sees the shift paths and pads their hold.
unset_case_analysis [get_ports scan_en]

# SCAN ENABLE
# scan_en changes only between modes and reaches the flops of both clocks, so it is bounded to one
# core period from the port, as the resets are, and its tree gets no hold repair.
set_max_delay 1066.67 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
