r11: a clock trunk for each lane
================================

The worst setup paths of r08 and r09 lie inside a lane, between registers of
neighbouring pipeline stages, and lose about 45 ps to the clock. This run
finds why and changes the clock tree stage.

Cause
-----

We read the worst paths of r09's layout (commit 85ce7fb, 13_vt, SS, 4
threads) with the full clock path. The accumulate loop of lane 3::

  launch   114.7  clkbuf_leaf_1_core_clk   (second level, last shared buffer)
           172.3  clkbuf_leaf_10_core_clk
           214.3  g_lane[3].u_lane.u_gate_s2.u_icg/GCLK (ICGx4)
           352.1  g_lane[3].u_lane.s2_match_1/CLK
  capture   98.9  clkbuf_leaf_1_core_clk   (early)
           209.8  clkbuf_leaf_11_core_clk
           244.9  clkbuf_leaf_26_core_clk
           280.7  g_lane[3].u_lane.u_gate_s3.u_icg/GCLK (ICGx8DC)
           291.9  g_lane[3].u_lane.acc_q[37]/CLK
           +15.8  clock reconvergence pessimism
           +19.3  slack

The capture register's late arrival is 349.8 ps, so the two branches differ
by only 2 ps as built. The 44 ps are the early and late derates on the 235 ps
of tree below ``clkbuf_leaf_1_core_clk``, which the two registers do not
share. The gates are not weak and sit beside their registers (``u_gate_s2``
1.6 um from the centre of its 120 registers). The tree builder spreads a
lane's eleven clock gates over several third-level buffers, to balance gates
with deep and shallow subtrees, so every inter-stage path of a lane shares
only the root and one second-level buffer. Of the 40 worst setup paths, 29
had their last shared buffer at the second level (credit 16 ps), and the
worst hold path, a scan hop between ``u_gate_s5`` and ``u_gate_s4`` of lane 0,
had the same cause. A stronger gate and the per-leaf lead chains were also
tried or measured. Every gate of the lanes at ICGx8DC before the tree made
the tree deeper (mean arrival 413 ps for 338) and setup worse, and the lead
chains (about 63 ps late) are kept, since the macros' hold rests on them.

Fix
---

``flow/clock_tree.tcl`` now gives each lane a trunk after the tree is built:

- a feed buffer on the root net, where the second-level buffer nearest the
  lane's gates stands, and a trunk buffer at the centre of the lane's gates;
- every clock gate of the lane on the trunk, with copies of the buffers that
  stood between the third level and the gate, placed where they stood;
- a gate that hung on a second-level buffer gets a buffer of its own on the
  feed, and the lane's bank macro takes the feed instead of a second-level
  net;
- the feed and trunk sizes (``CTS_BUFFERS``, ``CTS_TRUNK_BUFFERS``), then the
  copy next to each gate (``CTS_TRIM_BUFFERS``), chosen to keep each gate's
  clock where the tree builder put it, at SS and FF;
- the buffers of the old branches that drive nothing are removed.

The stage log gives each gate's clock against the tree as built. On r09's
floorplan a ``repair_clock_tree`` after the trunks was needed, since the
east strip's output registers came 28 ps early at SS. On r10's
floorplan (commit 790ade9) they stay within 18.2 ps, and the repair moved
gates by up to 16 ps, so it is left out.

Results
-------

Both runs start from commit 790ade9, with ``make final NUM_CORES=4``. The
first column is that commit, the second the trunks (commit 5acdf36). Slacks are
the flow's own. Vt recovery trades every ps above 30 ps for leakage, so
13_vt says little about the clock. The tree-stage and 11_final figures
show the change.

.. list-table::
   :header-rows: 1

   * - Figure
     - 790ade9
     - Lane trunks
   * - Setup WNS at SS, 8_cts / 9_grt / 11_final / 13_vt
     - +36.6 / +20.6 / +32.5 / +30.0 ps
     - +35.8 / +27.7 / +34.0 / +30.2 ps
   * - Hold WNS at 13_vt, SS / FF
     - +23.3 / +8.0 ps
     - +30.8 / +7.5 ps
   * - Worst five setup at 11_final
     - +32.5, +34.8, +40.1, +40.6, +40.9 ps
     - +34.0, +34.3, +38.7, +40.4, +40.6 ps
   * - r08's named paths at 11_final, lane 0: ``s4_inventory[13]`` to
       ``s5_product_high[22]``, [23], [21], ``s2_match_1`` to ``acc_q[37]``,
       ``s5_product_high[24]``
     - +43.6, +79.3, +40.6, +47.4, +50.7 ps
     - +55.5, +93.5, +55.7, +78.0, +51.7 ps
   * - Lane 3 ``s2_match_1`` to ``acc_q[37]`` at 11_final
     - +55.0 ps
     - +54.8 ps
   * - Reconvergence credit on the ten worst paths at 11_final
     - 9.2 to 17.2 ps
     - 26.1 to 28.5 ps
   * - Mean register arrival at SS / FF (``8_cts_clock.rpt``)
     - 332.6 / 175.6 ps
     - 335.3 / 179.0 ps
   * - Tree builder's skew (CTS-0901), port registers off the mean at
       13_vt, SS / FF
     - 14.4 ps, -8.7 to +7.6 / -3.0 to +8.0 ps
     - 14.4 ps, -18.2 to +9.9 / -9.4 to +10.3 ps
   * - Hold buffers in the tree stage's setup repair, its hold repair
       (scan, functional, port), global route, ECO ports
     - 28 + 1,080 (67, 104, 909), 68, 7: 1,183
     - 34 + 889 (63, 43, 783), 0, 44: 967
   * - Clock buffers of core_clk (lead buffers, trunk buffers)
     - 1,251 (738, 0)
     - 1,261 (738, 29)
   * - Macro clock lead at FF
     - 38.3 to 50.9 ps
     - 37.5 to 60.4 ps
   * - Placed cells, Vt mix after recovery (SLVT, LVT, RVT)
     - 25,450, 1.7%, 11.4%, 87.0%
     - 25,198, 1.7%, 11.5%, 86.8%

Sign-off's slack and clocks checks ran on the trunks' layout
(``--only slack,clocks``, 4 threads) and passed. r10 signed off commit
790ade9 on 8 threads, and its hold-buffer counts equal those of the 4-thread
run of that commit.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - r10 (790ade9)
     - Lane trunks
   * - Setup WNS at SS, hold WNS
     - +35.0, +7.4 ps
     - +36.3, +7.1 ps
   * - Register skew, port-register skew
     - 30.3, 10.5 ps
     - 51.2, 18.1 ps
   * - Clock slew at TT
     - not read
     - 36.3 ps

On r09's floorplan (85ce7fb), a first version of the trunks took the
worst setup at 13_vt from +19.3 to +27.4 ps and the worst hold at FF from
+1.3 to +8.7 ps.

Open
----

- r10's floorplan gains less than r09's did. The gates that hang on a
  trunk directly cannot be trimmed and land up to 16 ps from their built
  clock (lane 1's ``u_gate_s4`` +16.2 ps, ``u_gate_s5`` -7.7 ps at SS), and
  lane 1's s4 to s5 paths now bound 11_final (launch 368 ps, capture
  278 ps). A trim buffer for such a gate, sized against a later feed, is the
  next step, and so is useful skew on the s5 leaves.
- The bank macros' lead reaches 60 ps at FF, over the planned 45 ps. No hold buffer went onto a macro input, and the SS cost falls on
  flop-to-macro paths with large slack.
- Sign-off's register skew rose from 30.3 to 51.2 ps, although no check
  judges it, and sign-off's setup gained only 1.3 ps on this floorplan.
- Only sign-off's slack and clocks checks were run on this layout. The whole
  sign-off, with its record figures, was not run.
