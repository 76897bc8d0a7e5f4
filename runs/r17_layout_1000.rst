r17: the 1000 MHz layout with spare cells
=========================================

This run is the first layout of release 1.2's folded RTL at 1.0 ns, built
whole by ``make final`` at eight threads, and signed off at both grades.
Before it, three builds of the same RTL were judged at global route and by
sign-off. Their databases were not kept.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Build
     - Flow, global route / final
     - Sign-off setup / hold at 1.0 ns
     - Register skew
     - Port-register skew
   * - 56b8c0e: trims to the core's mean, macro buffers sized, no spares
     - +15.7 / +22.9 ps
     - +31.1 / +7.4 ps
     - not read
     - not read
   * - the same with release 1.2's clock tree stage, no spares
     - not read
     - +35.0 / +7.5 ps
     - 44.0 ps
     - not read
   * - 8a8b21c: trims to the core's mean, spare cells
     - not read
     - +27.9 / +3.4 ps
     - 65.9 ps
     - 29.0 ps
   * - 73a34bd: a second pass to each lane's median, spare cells (this run)
     - +1.6 / +21.9 ps
     - +30.8 / +4.2 ps
     - 59.7 ps
     - 28.4 ps

The RTL of all four builds is release 1.2's corrected RTL, folded into
``rtl/`` at 678df71. It was shown equal to 1.2's patched copy by file: ``make
eco-rtl`` at 4c163b3 writes that copy to ``build/eco/rtl/``, and ``diff -r``
against ``rtl/`` found no difference, with equal sha256 sums for every file.
The benches and the faults check ran on ``rtl/`` unchanged, and sign-off's
``rtl`` check compares this run's final netlist with it.

Each figure is one build. After Vt recovery the worst slack sits at the
recovery margin, so the sign-off slacks above say little about the trees. The
build with release 1.2's tree gave the best setup and skew, and its SLVT share
before recovery was not read. The first build at 56b8c0e was also signed off
whole at 1000 MHz. It failed ``power`` and ``ir``, since the workload still
ran at 1.067 ns, and ``record``, whose figures were not yet written. The
workload now runs at each grade's period. At 937.5 MHz that build gave
+97.8 ps of setup.

Global route of this run, after repair::

  9_grt_before_repair: setup WNS -25.0 ps, TNS -48.2 ps at SS; hold WNS 21.5 ps at SS, -3.4 ps at FF
  9_grt: setup WNS 1.6 ps, TNS 0.0 ps at SS; hold WNS 21.5 ps at SS, -3.1 ps at FF
  Total             2491666        577228           23.17%             0 /  0 /  0

The router left no violation and no antenna fault. Vt recovery::

  Before: SLVT 12.9%, LVT 13.8%, RVT 73.3% of 26099 cells
  After: SLVT 2.2%, LVT 12.0%, RVT 85.9% of 26099 cells, mix met
  13_vt: setup WNS 21.9 ps, TNS 0.0 ps at SS; hold WNS 29.9 ps at SS, 4.5 ps at FF

Setup classes
-------------

``make path-classes`` finds no failing endpoint at 1.0 ns. With
``CLASS_SLACK_MAX=60`` it sorts the 656 endpoints under 60 ps::

  class                   count      WNS        TNS     R%     L%    SL%   launch  capture   crpr  clock
  accumulate                160     27.1     6424.4     14     54     32    395.0    336.3   30.5   28.2
  ratio_multiply            128     21.9     4895.6     18     46     36    388.0    335.3   27.1   25.6
  gain_multiply             149     24.2     6064.2     15     57     27    391.6    332.2   27.5   31.9
  other_macro               105     31.8     4201.2     52     48      0    361.8    281.3   19.8   60.7
  reset_or_gate_enable        1     43.1       43.1     62     38      0    367.4    145.9   12.3  209.2
  scan_enable                75     30.8     3755.8     49     51      0      0.0      0.0    0.0    0.0

The worst path is lane 2's ``row_q`` to ``s1``, at +21.9 ps in the flow's
timer and +30.8 ps in sign-off's, and it stood at +18.7 ps before recovery.
Lane 2 is also the lane whose gated groups the balance left 20.9 ps apart
(``u_gate_s1`` +16.0 ps at SS), and its ``s1`` to ``s2`` boundary costs
43.9 ps of clock against 29.8 to 35.0 ps in the other lanes.

Sign-off
--------

Both configurations were run whole on this build, one after the other, with
``--record``::

  SIGNOFF PASS skew_engine_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS skew_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

They took 15 min 27 s and 17 min 51 s on eight threads. The own checks
``spare-check``, ``vt-report``, ``size-check``, ``check`` and ``scan-flush``
passed on the same build.

.. list-table:: Against release 1.2 (r15)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r15 (937.5 MHz)
     - r17
   * - Setup at SS, func, 1000 / 937.5 MHz
     - not timed / +31.5 ps
     - +30.8 / +97.5 ps
   * - Setup at TT and FF, func, 1000 / 937.5 MHz
     - +217.5, +291.9 ps at 937.5
     - +178.7, +246.9 / +245.4, +313.6 ps
   * - Setup at SS, shift, 1000 / 937.5 MHz
     - +741.7 ps at 937.5
     - +681.0 / +747.7 ps
   * - Hold at SS, TT, FF, both modes and grades
     - +30.2, +15.4, +5.7 ps
     - +31.0, +14.4, +4.2 ps
   * - Mean core_clk arrival at SS, TT, FF
     - 321.3 ps at SS (r13)
     - 357.0, 249.2, 189.8 ps
   * - Register and port-register skew
     - 51.2, 18.1 ps (r13)
     - 59.7, 28.4 ps
   * - Bank clock lead at SS, FF (flow timer)
     - up to 60 ps at FF
     - 47.5 to 61.3, 35.9 to 42.7 ps
   * - Row store clock lead at SS, FF (flow timer)
     - not read
     - 55.4 to 85.9, 37.4 to 45.6 ps
   * - Power at 1000 / 937.5 MHz, clock
     - 42.41 mW at 937.5, 1.92 mW
     - 45.63 / 42.98 mW, 2.45 / 2.33 mW
   * - Static IR drop at 1000 / 937.5 MHz
     - 0.84%
     - 0.90% (6.27 mV) / 0.84% (5.90 mV)
   * - Vt mix after recovery (SLVT, LVT, RVT)
     - 1.7%, 11.5%, 86.8%
     - 2.2%, 12.0%, 85.9%
   * - SLVT before recovery
     - 8.6% (r13's stage 12)
     - 12.9%
   * - Standard-cell leakage at TT, before and after recovery
     - 20.9, 8.2 uW
     - 31.5, 9.7 uW
   * - Hold buffers (tree stage, global route, ECO ports)
     - 933 (889, 0, 44)
     - 1,124 (1,088, 30, 6)
   * - Spare cells
     - none
     - 636 in 53 clusters
   * - Placed cells, cell area
     - 25,255, 4,013 um2
     - 26,099, 4,141 um2
   * - Routed wire length, vias
     - 325,478 um, 277,624
     - 326,662 um, 280,834
   * - Global route overflow, router and judged DRC
     - 0; 0, 0
     - 0; 0, 0
   * - Floorplan check, lanes and ring in their strips
     - lanes 97.0% to 99.7%, ring 90.6%
     - lanes 98.1% to 98.5%, ring 91.4%

The r15 leakage and Vt figures are those of 1.1's layout, which the ECO kept.
Its LVT share is the rest of the 100%.

Spare cells by fence, from the placement report and ``make spare-check``::

  fence   cells  clusters  flops by clock
  ring     1674         4  ring_clk 2 core_clk 2
  west     1513         4  core_clk 4
  east      990         2  core_clk 2
  lane0    4443        11  core_clk 11
  lane1    4513        11  core_clk 11
  lane2    4423        11  core_clk 11
  lane3    4167        10  core_clk 10
  spare_check: ok   spares: 636 cells in 53 clusters checked

A metal-only fix was tried on a copy of this run's final database, outside
the flow: ``spare_lane0_3_buf`` was put between net ``_18795_`` and one AO21
input 1.6 um away, with the steps of the integration notes. The database
refused the first ``disconnect`` until ``dont_touch`` was cleared::

  [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance spare_lane0_3_buf

The router left no violation. Sign-off's ``frozen`` check against this run's
DEF, with the keeps of the integration notes, passed::

  PASS  frozen       6 of 6 items passed
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3

With ``except = ["spare*"]`` added it failed (``1 frozen.except names that
match no change: spare*``), and with ``netlist`` kept it failed on the
AO21's and the spare's changed inputs. That fix was not extracted or timed.

Against the plan
----------------

Every class of run r16's plan has positive slack at 1.0 ns, and no register
stage was spent.

- The lane classes were closed by synthesis at 1.0 ns and by repair with
  SLVT (12.9% of cells before recovery, against 8.6% for release 1.1's
  layout). Recovery took SLVT to 2.2% and kept its 30 ps margin, which
  leaves about 26% of cells of SLVT headroom under the cap.
- The clock's cost on the row stores' write data fell from 112.8 to 60.7 ps
  with the shorter macro leads.
- The reset-to-enable path closed with its root gate synthesized with the
  rest and needed no copy of the reset. The scan enable's tree closed under
  the flow's bound.

The clock did less than planned. At the tree stage (sampled registers) the
gated groups of lanes 0, 1 and 3 end within 6.6, 7.1 and 8.7 ps of each other
at SS. Lane 2's ``u_gate_s1`` and ``u_gate_s4`` groups stay 16.0 and 12.2 ps
late at SS while within 4 ps at FF, since the trims minimize the sum of both
corners. The bank leads on the final layout are 35.9 to 42.7 ps at FF, and
the macros' hold still passes at sign-off. Register skew rose because the
second balance pass trims each lane to its own median, and lane 0's groups
sit about 25 ps after the core's mean.

Open
----

- Lane 2's gated groups end 20.9 ps apart at SS, against the aim of 10 ps.
- Three of the four bank leads are under the 40 ps floor at FF, and register
  skew is 8.5 ps above release 1.2's.
- The comparison of clock trees rests on one build of each.
