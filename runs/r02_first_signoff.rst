r02: first whole sign-off
=========================

The first whole sign-off ran on the layout of r01. Functional mode met setup
and hold at SS, TT and FF, and routing, DRC, LVS, placement, grid, crossings
and the constraint checks passed. The bench did not compile in the simulator
at that commit, so bench, coverage, mutants, gate simulation, power and IR
drop could not run.

::

  FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 66.099 ps (at most 60), g_lane[2].u_lane.s6_tick[4]$_DFF_P_/CLK; 111 of 4866 pins over
  FAIL  electrical   12 of 13 items passed
          fail port_buffers: 4 ports meet logic with no buffer or pad between: md_in_valid, ring_in_data[5], ring_in_data[6], ring_in_data[9]
  FAIL  slack        30 of 36 items passed
          fail setup/shift/SS: -1.878 ns (at least 0), core_rst_n to u_core_rst_ring.u_sync.meta_q$_DFF_P_/D; 4 of 10927 endpoints miss
          fail hold/shift/SS: -0.009085 ns (at least 0), ring_in_data[6] to u_config_cdc.g_cmd_entry[3].entry_q[6]$_DFF_P_/D; 11 of 10910 endpoints miss

Causes and fixes
----------------

- Clock slew. The last buffer of each lead chain was a BUFx4, weaker than
  the BUFx12f that the tree builder had put on most leaves. The chain's last
  buffer now copies the leaf's own driver, and the tree aims at 50 ps.
- Port buffers. Every input port now gets a buffer before repair after the
  tree. The port paths then need less padding, and hold buffers after the
  tree fell from 2,888 to 2,000.
- Shift hold at the ring inputs went with the port buffers. Functional hold
  at the market-data inputs then missed by up to 4.5 ps, because sign-off
  takes its own register at the mean clock arrival as the ports' reference,
  8 ps earlier than the flow's. The ECO stage gives input ports a hold margin
  of 12 ps, which added 31 buffers and closed them.
- Shift setup at the reset synchronizers is not a layout fault. The shift
  constraints give ``core_rst_n`` and ``ring_rst_n`` the 2.5 ns shift input
  delay, and bound the same ports to one core period (1.067 ns). It stands in
  ``signoff/pending`` until the constraints are changed.

Second whole sign-off
---------------------

On the layout after the ECO stage, with the bench fixed in the meantime::

  PASS  clocks       16 of 16 items passed
  PASS  electrical   13 of 13 items passed
  FAIL  slack        33 of 36 items passed
          fail setup/shift/SS: -1.8322 ns (at least 0), core_rst_n to u_core_rst_ring.u_sync.meta_q$_DFF_P_/D; 4 of 10927 endpoints miss, by 7.18 ns in all
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  figures: ... power_mw=42.191 period_ns=1.0667 setup_slack_ns=-1.8322 hold_slack_ns=0.001243
  SIGNOFF FAIL skew_engine (not signed off): 26 passed; failed: coverage, slack

Coverage failed there on the bench's compile error of that commit, and
passed alone on the next one. Power and IR drop rest on the macros'
typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup slack, functional, SS
     - +45.7 ps
     - +25.7 ps
   * - Hold slack, functional, FF
     - +2.0 ps
     - +1.2 ps
   * - Hold slack, shift, SS
     - -9.1 ps
     - +13.0 ps
   * - Clock latency at SS, skew
     - 358 ps, 41.5 ps
     - 307 ps, 43.4 ps
   * - Clock slew at TT
     - 66.1 ps
     - 54.1 ps
   * - Skew at port registers
     - 20.3 ps
     - 12.6 ps
   * - Cell area
     - 4,101 um2
     - 4,025 um2
   * - Power, IR drop
     - not run
     - 42.2 mW, 5.9 mV (0.84%)
