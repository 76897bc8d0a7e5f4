kind = "block"
kit = "asap7"
cells = 100000                       # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                      # static drop per rail

[routing]
top_layer = "M7"                     # signals on M1 to M7
top_supply_layer = "M9"              # M8 and M9 carry power

# The macros' Liberty already charges 2.65 mW a row store and 5.2 mW an
# inventory bank at 937.5 MHz. The row store gets the rest of its 4 mW here.
# The bank's view exceeds its 2 mW, so nothing is added to it.
[power]
macro_mw.fakeram_256x128 = 1.35

[timing]
max_delay_ns = 1.06667               # longest bound on a crossing or an asynchronous input

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.06667                  # 937.5 MHz
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 8.0                      # 125 MHz
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                     # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.032]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.425]              # the gateway abuts the block
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = ["md_in_*"]
modes = ["func"]
input_ns = [0.0, 0.530]              # the decoder sits across a channel
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["md_out_*"]
modes = ["func"]
output_ns = [0.0, 0.480]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

[[timing.port]]
name = ["rq_*"]
modes = ["func"]
output_ns = [0.0, 0.480]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]                # clocks, resets and scan ports
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# PORTS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_fill_interval_cycles"
max = 4.0

[[goal]]
figure = "bench_first_requote_cycles"
max = 13

[[goal]]
figure = "bench_last_requote_cycles"
max = 16

# OUTLINE
# The compact derivative's own outline. Release 1.5's cells (3,518 um2 with every
# flop at its scan flop's size) and macros (6,554 um2) at 64% starting
# utilization, W = 2H with 2.16 um core margins, give 325 rows and a die of
# 184.14 x 92.07 um (16,954 um2). One row either way is allowed.
[[goal]]
figure = "die_area_um2"
min = 16850
max = 17060
