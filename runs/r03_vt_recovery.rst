r03: Vt recovery and hand-off views
===================================

The layout of r02 already met the specification's mix (SLVT 8.4%, RVT
73.9%), so this run decided how far recovery goes beyond it. Stage 13_vt
reads the ECO stage's database and extraction, with the tree's clocks
propagated, and swaps masters to the slower flavour of the same footprint
without touching a wire. The final DEF is streamed to GDS again, since the
flavours differ in their implant layers.

Recovery
--------

Every swap lowers leakage and can only bring the mix closer to its targets,
so every SLVT and LVT cell outside the clock network with setup slack over
the margin is tried, SLVT to LVT first and then LVT to RVT. A swap is taken
back when a pin that it touches, or the design as a whole, loses setup slack
below 30 ps at SS or hold slack below 5 ps at FF where it had more, or when
the count of slew violations grows. The margin of 30 ps leaves the flow's
worst paths (about 20 ps) as they are and keeps room for the few ps by which
sign-off and the flow disagree on a single path.

::

  Before: SLVT 8.4%, LVT 17.7%, RVT 73.9% of 25932 cells
  Pass SL to L: 2126 cells tried, 1655 moved, SLVT 2.0%, LVT 24.1%, RVT 73.9% of 25932 cells
  Pass L to R: 6185 cells tried, 3241 moved, SLVT 2.0%, LVT 11.6%, RVT 86.4% of 25932 cells
  Vt recovery: 4896 swaps, 3415 taken back

The stage takes about a minute on four threads. The router's check found no
violation on the swapped database. The Vt report of both netlists is kept in
``r03_vt_report.txt``.

Sign-off
--------

Sign-off ran with ``--only slack,clocks,electrical`` on the 13_vt layout,
with the shift constraints of 844d46c, which hold both resets inactive in
shift mode::

  PASS  electrical   13 of 13 items passed, 134 s
  PASS  slack        36 of 36 items passed, 134 s
  PASS  clocks       16 of 16 items passed, 279 s
  figures: period_ns=1.0667 setup_slack_ns=0.026382 hold_slack_ns=0.001243

.. list-table::
   :header-rows: 1

   * - Figure
     - r02 (12_eco)
     - r03 (13_vt)
   * - SLVT, LVT, RVT share of cells
     - 8.4%, 17.7%, 73.9%
     - 2.0%, 11.6%, 86.4%
   * - Standard-cell leakage at TT, 25 C
     - 20.7 uW
     - 8.5 uW
   * - Setup slack, functional, SS
     - +25.7 ps
     - +26.4 ps
   * - Hold slack, functional, FF
     - +1.2 ps
     - +1.2 ps
   * - Setup slack, shift, SS
     - -1,832 ps
     - +720 ps
   * - Hold slack, shift, SS
     - +13.0 ps
     - +13.0 ps
   * - Clock arrival of ``core_clk`` at SS, TT, FF
     - 307 ps at SS
     - 307, 214, 162 ps
   * - Clock arrival of ``ring_clk`` at SS, TT, FF
     -
     - 167, 116, 88 ps
   * - Clock skew, skew at port registers
     - 43.4 ps, 12.6 ps
     - 43.4 ps, 12.6 ps
   * - Standard-cell area
     - 4,025 um2
     - 4,025 um2

Setup at SS rose slightly because the slower cells load their drivers less.
The shift setup miss of r02 was closed by the constraints, not by this stage.

Hand-off views
--------------

``make views`` wrote the views from the 13_vt database in 14 s. Each timing
model and its SPEF came from a session with one corner's Liberty alone and
the functional constraints without ``set_driving_cell``. In those sessions
the mean ``core_clk`` arrival at the registers was 283 ps at SS and 152 ps at
FF, and that of ``ring_clk`` 128 ps and 74 ps. Sign-off extracts the wires
afresh, with its own via resistance, and reads 24 ps more for ``core_clk`` at
SS, so the integration notes quote sign-off's figures.

.. list-table::
   :header-rows: 1

   * - View
     - Size
   * - ``skew_engine.gds``
     - 39.9 MB
   * - ``skew_engine.lef``
     - 133 kB
   * - ``skew_engine.v``
     - 3.2 MB
   * - ``skew_engine_ss.lib``, ``skew_engine_ff.lib``
     - 2.3 MB, 2.4 MB
   * - ``skew_engine_ss.spef``, ``skew_engine_ff.spef``
     - 39.5 MB each
   * - ``skew_engine_func.sdc``, ``skew_engine_shift.sdc``
     - 431 kB each

Not checked
-----------

DRC, LVS, power and IR drop did not run on the swapped layout, and neither
did the bench, mutants or coverage, which do not depend on it. The whole
sign-off is left to ``make signoff``. The timing models were not read back
at a top level.
