r08: release 1.0
================

The release run was made from a fresh clone of commit 37475ca, with an empty
build folder, an empty ``HOME`` and the specification's locked limits beside
the clone. ``make signoff NUM_CORES=8`` rebuilt the design from synthesis to
the final GDS and the views, ran the whole sign-off and every own check, and
took 19 min 23 s on eight threads, with a CI run of the same commit beside it
for part of the time::

  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  goals        5 of 5 items passed
  PASS  faults       11 of 11 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS skew_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  SIGN-OFF SUMMARY
  passed  final
  passed  views
  passed  signoff-run
  passed  view-readback
  passed  reset-x
  passed  scan-flush SCAN_FLUSH_STAGE=13_vt
  passed  vt-report
  passed  size-check
  passed  check
  9 passed, 0 failed

Nothing is pending, since ``signoff/pending`` no longer exists. Every figure of
sign-off's report equals that of r07 but the bench's simulation time, so the
clean rebuild repeats the recorded layout exactly at eight threads.
``signoff run signoff/skew_engine.toml --release`` was then run on that
build (14 min 31 s on eight threads), and its report marks the run as a
release with nothing left out::

  PASS  faults       11 of 11 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS skew_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
   * - Die, core, rows
     - 199.26 x 99.63 um, 194.94 x 95.31 um, 353
   * - Starting and routed utilization
     - 53.9%, 57.0%
   * - Synthesized and placed standard cells, cell area
     - 20,533, 24,699, 3,930 um2
   * - Setup slack, func, SS / TT / FF
     - +29.1 / +185.1 / +268.1 ps, TNS 0
   * - Hold slack, func and shift, SS / TT / FF
     - +20.7 / +12.4 / +5.9 ps
   * - Setup slack, shift, SS / TT / FF
     - +716.6 / +836.4 / +902.2 ps
   * - Hold buffers (tree stage scan, functional, port; global route; ECO ports)
     - 80, 160, 840; 8; 33 (1,121 in all, 2,032 in r05)
   * - Clock arrival ``core_clk`` SS / TT / FF, skew, port-register skew, slew
     - 316 / 219 / 166 ps, 33.8 ps, 11.3 ps, 35.3 ps at TT
   * - Routed wire length
     - 307,307 um
   * - Power, IR drop (estimates)
     - 42.1 mW (36.8 mW macros), 5.9 mV (0.84%) VDD, 5.8 mV VSS
   * - Vt mix, leakage at TT 25 C
     - SLVT 2.1%, LVT 11.8%, RVT 86.1%; 18.0 uW before recovery, 8.4 uW after
   * - Bench figures
     - 4.0 cycles a fill, first record 12 cycles, last 15
   * - Mutants, coverage
     - 30 of 30 and 19 of 20 caught, lines 100%, branches 99.3%
   * - Planted faults
     - 11 of 11 caught by their named bench runs

The view read-back passed with every port group within 5 ps of the routed
block at SS and FF, the LEF equal to the DEF in size and in all pins, and its
obstructions covering the metal on M1 to M9. Its three broken copies failed
as they must. Some of its lines (slacks in ps)::

  group          check     ss views     ss flat    diff    ff views     ff flat    diff
  fill_in        setup        52.85       53.52   -0.67      341.18      340.83   +0.35
  md_in          hold         40.70       41.60   -0.90        7.57        8.65   -1.08
  ring_in        setup      2968.17     2971.30   -3.13     3484.99     3485.50   -0.51
  ring_in        hold         30.56       32.70   -2.14       10.04       12.41   -2.37
  core_reset     setup       294.34      138.89 +155.45      430.70      345.67  +85.03  ss bound, not judged, ff bound, not judged
  VIEW READBACK PASS
  view readback: passes the views and fails each broken copy

The reset inputs are timed only by a maximum delay that ignores clock latency,
which the models cannot carry, so the check prints them without judging them,
and the integration notes give the block's own figure.

Worst paths
-----------

The final DEF of r08 equals that of r07 but for its date and folder names, and so do its paths. Sign-off's
database, extraction and constraints were timed again with the path fields
that sign-off's report leaves out (input pins), and the slacks equal those in
sign-off's reports. Clock figures are arrivals at the register's clock
pin with the 5% derates applied (late for the launch, early for the capture).

.. list-table:: Setup, functional mode, SS
   :header-rows: 1

   * - Start
     - End
     - Slack
     - What dominates
   * - ``g_lane[0].u_lane.s4_inventory[13]``
     - ``g_lane[0].u_lane.s5_product_high[22]``
     - +29.1 ps
     - logic: 918 ps in 28 cells of the gain multiply, 4 ps of wire; clock:
       launch at 348 ps, capture at 291 ps
   * - ``g_lane[0].u_lane.s4_inventory[13]``
     - ``g_lane[0].u_lane.s5_product_high[23]``
     - +34.5 ps
     - as above (915 ps in 23 cells)
   * - ``g_lane[0].u_lane.s4_inventory[13]``
     - ``g_lane[0].u_lane.s5_product_high[21]``
     - +34.7 ps
     - as above (914 ps in 28 cells)
   * - ``g_lane[0].u_lane.s2_match_1``
     - ``g_lane[0].u_lane.acc_q[37]``
     - +34.7 ps
     - logic: 934 ps in 25 cells of the accumulate loop, 4 ps of wire;
       clock: launch at 336 ps, capture at 298 ps
   * - ``g_lane[0].u_lane.s4_inventory[13]``
     - ``g_lane[0].u_lane.s5_product_high[24]``
     - +35.8 ps
     - as the first (911 ps in 28 cells)

.. list-table:: Hold
   :header-rows: 1

   * - Mode, corner
     - Start and end
     - Slack
     - What dominates
   * - func, FF
     - ``g_lane[0].u_lane.bc_limit[3]`` to ``g_lane[0].u_lane.row_limit[5]``
     - +5.9 ps
     - clock: the capture register's gate branch arrives 31 ps after the
       launch's, against 37 ps of clock-to-output and no logic
   * - shift, SS
     - ``g_lane[1].u_lane.bc_limit[3]`` to ``g_lane[1].u_lane.row_limit[5]``
     - +20.7 ps
     - the same kind of path. No scan hop is among the worst in shift mode.

The setup paths are logic: the gain multiply's second stage and the
accumulate loop take about 920 ps of the 1,067 ps period in 23 to 28 cells,
and wires add under 5 ps. The clock costs the rest. The s4 registers hang
under a clock gate of drive 3 (``u_gate_s4``) on a branch that shares only the
root buffer with the s5 registers' branch, so the launch arrives about 57 ps
after the capture, most of it the derates on unshared tree. The next fix would
be useful skew on the s5 and ``acc_q`` leaves (a lead chain one buffer
longer), or a stronger ``u_gate_s4``. SLVT, at 2.1% of the 28% allowed, would
also buy time on these cones. The hold paths are clock branches of different
gates with no logic between the registers, and all meet.

What was not checked: the DRC deck ran on 40 of the die's 200 windows, and
27,562 markers in rule classes that stock blocks also break are not judged.
ASAP7 has no antenna rules and no LVS deck, so LVS traced metal to the cells'
pins without device extraction, and the SRAM macros are black boxes. Power,
IR drop and every path through a macro rest on the macros' typical-only views
and are estimates. The views were read back under a small top, not at a chip
level. The one uncovered branch and the one surviving control mutant are given
in the design review, section Not covered.
