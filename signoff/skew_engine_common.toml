[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# RESET-STOP BENCH
[[extra_bench]]
top = "reset_stop_tb"
files = ["model/skew_model.sv", "tests/reset_stop_tb.sv"]
plusargs = ["+test=core_stop", "+test=ring_stop", "+test=both_stop", "+test=sweep", "+test=running", "+test=restop",
  "+test=fill_edge", "+test=late_rise"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.cmd_wgray_q", "u_config_cdc.cmd_rgray_q", "u_config_cdc.rsp_wgray_q", "u_config_cdc.rsp_rgray_q"]
reason = "Gray-coded FIFO pointers, one bit changing a write or read, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.clear_ring_q"]
to = ["u_config_cdc.u_clear_sync.meta_q"]
reason = "the ring side's clearing flag, a level held while the ring domain sees a reset, a missed-reset request is open or the core side waits for a flag that it has not seen, into a two-flop synchronizer of the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.core_ack_q", "u_config_cdc.clear_ack_q", "u_config_cdc.wait_unseen_q", "u_config_cdc.core_open_q"]
to = ["u_config_cdc.u_core_ack_sync.meta_q", "u_config_cdc.u_clear_ack_sync.meta_q", "u_config_cdc.u_wait_sync.meta_q",
  "u_config_cdc.u_core_open_sync.meta_q"]
reason = "the core domain's reset, clearing and waiting acknowledgements and the core side's open level, levels that the ring domain samples, each into a two-flop synchronizer of the ring clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.core_missed_q", "u_config_cdc.ring_missed_q"]
to = ["u_config_cdc.u_core_missed_sync.meta_q", "u_config_cdc.u_ring_missed_sync.meta_q"]
reason = "the ring domain's requests for a missed core or ring reset, held until the core domain is seen to act, each into a two-flop synchronizer of the core clock"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.g_cmd_entry[*].entry_q"]
to = ["u_config_unit.cmd_q"]
reason = "command FIFO words, read by the core side only through a select that its synchronized copy of the Gray write pointer qualifies, so a word is still while read"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.g_rsp_entry[*].entry_q"]
to = ["u_ring_node.out_data_q"]
reason = "response FIFO words, read by the ring side only through a select that its synchronized copy of the Gray write pointer qualifies, so a word is still while read"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst.u_sync.meta_q", "u_core_rst_ring.u_sync.meta_q"]
modes = ["func"]
reason = "asynchronous core reset, into a two-flop reset synchronizer in each of the two clock domains; one that the core domain misses while core_clk is stopped reaches it as a request from the ring domain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_rst.u_sync.meta_q", "u_ring_rst_core.u_sync.meta_q"]
modes = ["func"]
reason = "asynchronous ring reset, into a two-flop reset synchronizer in each of the two clock domains; one that the core domain misses while core_clk is stopped reaches it as a request from the ring domain"

# PLANTED FAULTS
# Sign-off runs the reset-stop bench only for coverage and mutants, so the project's own run of it
# on the RTL must catch the next five.
# The node without the core side's open level, which takes commands while a stopped core_clk holds
# the core side in reset.
[[fault]]
name = "fault_open_level"
patch = "tests/cases/fault_open_level.patch"
command = "make reset-stop-rtl"
says = "reset_stop_tb core_stop seed 1: failed"

# The fill FIFO's pointers cleared at the edge that can still take a fill. The difference is inside
# the FIFO, so only the RTL run of the reset-stop bench, with its probe, sees it.
[[fault]]
name = "fault_fill_clear_edge"
patch = "tests/cases/fault_fill_clear_edge.patch"
command = "make reset-stop-rtl"
says = "reset_stop_tb fill_edge seed 1: failed"

# The fill FIFO's head valid at the edge that clears it, so that dispatch pops a fill that waited
# through a core reset of one cycle.
[[fault]]
name = "fault_late_head"
patch = "tests/cases/fault_late_head.patch"
command = "make reset-stop-rtl"
says = "reset_stop_tb late_rise seed 1: failed"

# fill_ready from the fill FIFO's count before the edge that clears it, late after a core reset of
# one cycle with the FIFO full.
[[fault]]
name = "fault_ready_stale_count"
patch = "tests/cases/fault_ready_stale_count.patch"
command = "make reset-stop-rtl"
says = "reset_stop_tb late_rise seed 1: failed"

# The clearing logic of release 1.1, which misses a reset released while core_clk is stopped.
[[fault]]
name = "fault_release_1_1"
patch = "tests/cases/fault_release_1_1.patch"
command = "make reset-stop-rtl"
says = "reset_stop_tb core_stop seed 1: failed"

[[fault]]
patch = "tests/cases/fault_gain_forward.patch"
fails = "bench:run/test=hazard"

[[fault]]
patch = "tests/cases/fault_response_lookahead.patch"
fails = "bench:run/test=ring"

[[fault]]
patch = "tests/cases/fault_reset_answer.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/cases/fault_clear_first_sight.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/cases/fault_md_stage2_gate.patch"
fails = "bench:run/test=mdata,status"

[[fault]]
patch = "tests/cases/fault_limit_gate_reset.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/cases/fault_slot_order.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/cases/fault_ring_realign.patch"
fails = "bench:run/test=ring_reset"

[[fault]]
patch = "tests/cases/fault_abandon_command.patch"
fails = "bench:run/test=ring_reset"

[[fault]]
patch = "tests/cases/fault_response_tags.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/cases/fault_live_limit.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/cases/fault_status_clear_wins.patch"
fails = "bench:run/test=mdata,status"
