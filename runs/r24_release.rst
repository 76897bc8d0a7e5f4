r24: release 1.5
================

The release run was made from a fresh clone of commit 03c732e, with an empty
build folder, an empty ``HOME`` and a copy of the specification's lock beside
the clone. A plain ``make signoff``, at the flow's default of eight threads,
rebuilt every stage from synthesis, wrote the views, ran the whole sign-off of
both configurations one after the other and every own check, and took
39 min 9 s::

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
  passed  check FLOORPLAN_STAGE=13_vt
  passed  spare-check
  passed  revision-check
  passed  reset-stop-rtl
  passed  reset-stop-netlist
  skew_engine_1000: SIGNOFF PASS skew_engine_1000: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  skew_engine: SIGNOFF PASS skew_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SLVT 2.8% of cells, at most 28%: met
  RVT 84.2% of cells, at least 35%: met
  14 passed, 0 failed

Nothing is pending: neither ``tb/pending`` nor ``signoff/pending`` exists.
Both ``record`` checks passed (18 of 18 items), and the final DEF equals the
one that run r22 recorded, byte for byte (sha256 ``38606254...8c1c5a7a``), so
every figure of r22 is also r24's.

``signoff run ... --release`` was then run on that build for each
configuration, each into its own folder, one after the other on eight
threads::

  PASS  lock         3 of 3 items passed
  PASS  bench        16 of 16 items passed
  PASS  mutants      2 of 2 items passed
  PASS  faults       13 of 13 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS skew_engine_1000: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  PASS  lock         3 of 3 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS skew_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Both reports mark the runs as releases with nothing left out. The 1000 MHz
release run took 16 min 16 s, the 937.5 MHz one 15 min 58 s. At a release,
mutants count only for the locked bench: it catches 30 of 30, and 18 of the 20
control mutants; the two that survive it are the core-side handshake mutants
of releases 1.3 and 1.4, which the reset-stop bench catches.

Before and after
----------------

Sign-off's figures, against release 1.3 (r18, whose layout is r17's) and
release 1.4 (r20). Hold does not depend on the grade.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r18 (1.3)
     - r20 (1.4)
     - r24 (1.5)
   * - Setup, functional, SS / TT / FF, 1000 MHz
     - +30.8 / +178.7 / +246.9 ps
     - +6.2 / +178.7 / +247.8 ps
     - +32.1 / +192.4 / +259.4 ps
   * - Setup, functional, SS / TT / FF, 937.5 MHz
     - +97.5 / +245.4 / +313.6 ps
     - +72.9 / +245.3 / +314.5 ps
     - +98.8 / +259.0 / +326.1 ps
   * - Setup, shift, SS, 1000 / 937.5 MHz
     - +681.0 / +747.7 ps
     - +681.1 / +747.8 ps
     - +673.7 / +740.4 ps
   * - Hold, both modes, SS / TT / FF
     - +31.0 / +14.4 / +4.2 ps
     - +31.2 / +14.6 / +4.3 ps
     - +24.2 / +11.0 / +5.2 ps
   * - Worst setup endpoint at 1000 MHz
     - lane 2 ``row_q`` to ``s1_product_high``
     - lane 0's saturate-down spare flop
     - ``fill_valid`` to the fill FIFO's count
   * - Accumulate class, worst path, flow's timer at 1.0 ns
     - +27.1 ps
     - +23.5 ps
     - +40.1 ps
   * - Saturation registers, worst setup, flow's timer at 1.0 ns
     - none
     - -1.5 ps (+6.2 ps in sign-off)
     - raw tests +47.2 ps (down) and +62.0 ps (up), flag +65.9 ps
   * - Register skew (sign-off)
     - 59.7 ps
     - 59.7 ps
     - 36.5 ps
   * - Lane groups apart at SS, tree stage (lanes 0 to 3)
     - 7.2, 7.0, 20.9, 8.2 ps
     - as r18
     - 4.2, 5.0, 5.7, 5.5 ps
   * - Bank and row-store leads at FF, tree stage
     - 39.6 to 44.9 ps
     - as r18
     - 44.3 to 45.8 ps
   * - Power at 1000 / 937.5 MHz
     - 45.63 / 42.98 mW
     - 45.64 / 42.99 mW
     - 45.73 / 43.07 mW
   * - IR drop at 1000 MHz, VDD
     - 0.90%
     - 0.90%
     - 0.90%
   * - Vt mix after recovery (SLVT, RVT)
     - 2.2%, 85.9%
     - 2.2%, 85.9%
     - 2.8%, 84.2%
   * - Standard-cell leakage at TT, before and after recovery
     - 31.5, 9.7 uW
     - 31.5, 9.7 uW
     - 27.2, 10.7 uW
   * - Synthesized cells, placed standard cells
     - 20,552, 26,099
     - 20,731, 26,099
     - 21,149, 25,938
   * - Wire length, vias
     - 326,662 um, 280,834
     - 330,308 um, 282,839
     - 331,395 um, 283,982
   * - Spares, used
     - 636 in 53 clusters, 0
     - 636, 81
     - 660 in 55 clusters, 0
   * - Scan chains
     - 641, 640, 640, 641, 640, 640, 640, 405
     - 641, 642, 643, 642, 645, 641, 640, 405
     - 642 seven times, 405
   * - DRC: router and judged markers; stock markers not judged
     - 0; 28,711
     - 0; 28,822
     - 0; 28,792

The setup figures of the saturation registers and of the accumulate class
come from the flow's timer on the routed layout with the functional
constraints (``make path-classes`` and a report to those registers), not
from sign-off, which reports only the worst path of each check.

Power and IR drop
-----------------

Power comes from the workload run (``+test=workload``, 13.6 us at 1000 MHz and
13.9 us at 937.5 MHz) in functional mode at TT, with every pin annotated. The
macros' power is their typical-only Liberty's plus the row-store power that
the limits add, so every figure here is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1000 MHz
     - 937.5 MHz
   * - Block power at the workload
     - 45.7 mW (65 mA at 0.7 V)
     - 43.1 mW (62 mA)
   * - Eight SRAM macros
     - 39.2 mW
     - 36.8 mW
   * - Standard cells
     - 6.5 mW (clock 2.5, registers 1.7, logic 2.3)
     - 6.2 mW (clock 2.4, registers 1.7, logic 2.2)
   * - Static drop on VDD
     - 6.3 mV (0.90%), worst at lane 0's bank
     - 5.9 mV (0.84%)
   * - Static drop on VSS
     - 6.1 mV (0.87%), worst at lane 1's bank
     - 5.7 mV (0.82%)

The whole block's leakage at TT, macros included, is 1.05 mW. Of the 25,938
standard cells, Vt recovery takes the SLVT, LVT and RVT shares from 11.2%,
18.0% and 70.8% to 2.8%, 13.0% and 84.2%. The worst hold
path is lane 1's ``s5_target`` to ``s6_target``, and at both grades the fill
inputs into the fill FIFO's entry clock gates come within 4 ps of the worst
setup path.

Earlier releases
----------------

After the release runs, ``make release-rebuild`` rebuilt each earlier
release from its own commit in a clean clone at eight threads, and each final
DEF matched ``flow/releases.tsv``: 1.0 (124 s), 1.1 (142 s), 1.2 (166 s), 1.3
(200 s) and 1.4 (204 s). Their sign-off was not repeated.

``.ci/run`` on a fresh clone of 03c732e, with an empty ``HOME``, ``CI=true``
and four threads beside the release build, gave 10 passed, 0 failed in
12 min 49 s.

Not checked by this release: DRC beyond the deck's 40 of 200 windows and its
stock rule classes, antennas (ASAP7 has no rules), LVS with devices, the SRAM
macros beyond their typical-only abstract views, and the views at a chip
level. The reset-stop bench counts for coverage and mutants only outside a
release, and the ring model with clock stops is checked only at a cut size.
The gating of the raw saturation tests is not proved by the equivalence
checker (run r21). The sign-off notes list what sign-off left out or estimated,
with what covers each item (sign-off notes, section What was not checked).
