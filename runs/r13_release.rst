r13: release 1.1
================

The release run was made from a fresh clone of commit 5a90ede, with an empty
build folder, an empty ``HOME`` and the specification's locked limits beside
the clone. A plain ``make signoff``, at the flow's default of eight threads,
rebuilt the design from synthesis to the final GDS and the views, ran the
whole sign-off and every own check, and took 21 min 5 s::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   19 of 19 items passed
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

Nothing is pending: neither ``tb/pending`` nor ``signoff/pending`` exists.
The final DEF equals r12's but for its header, so every figure of r12's
table (``runs/r12_release_candidate.rst``) is also r13's, and ``record``
compared them with ``runs/signoff.csv``.
``signoff run signoff/skew_engine.toml --release`` was then run on that
build (14 min 33 s on eight threads). Its report marks the run as a release,
with nothing left out::

  PASS  bench        16 of 16 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  faults       11 of 11 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS skew_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - r08 (release 1.0)
     - r13 (release 1.1)
   * - Lane cells in their columns after detailed placement, ring cells in
       the east strip
     - 66.1%, 37.4%, 27.8%, 40.2%; 0%
     - 97.0%, 98.9%, 99.7%, 98.7%; 90.6%
   * - Routed wire length
     - 307,307 um
     - 325,110 um
   * - Power, standard cells, clock
     - 42.13 mW, 5.29 mW, 1.63 mW
     - 42.40 mW, 5.57 mW, 1.92 mW
   * - Setup at SS, hold at FF and SS
     - +29.1 ps, +5.9 and +20.7 ps
     - +36.3 ps, +7.1 and +30.2 ps
   * - Hold buffers (tree stage, global route, ECO ports)
     - 1,121 (1,080, 8, 33)
     - 933 (889, 0, 44)
   * - Mean core_clk arrival at SS, register and port-register skew
     - 315.7 ps, 33.8 and 11.3 ps
     - 321.3 ps, 51.2 and 18.1 ps
   * - Placed cells, cell area
     - 24,699, 3,930 um2
     - 25,198, 4,003 um2
   * - Vt mix (SLVT, RVT), leakage at TT before and after recovery
     - 2.1%, 86.1%; 18.0, 8.4 uW
     - 1.7%, 86.8%; 20.9, 8.1 uW

A rebuild of release 1.0 from its own commit 37475ca (``make final`` at
eight threads) gave a final DEF equal to r08's, so release 1.0 still builds.
Its whole sign-off was not run again.

Not checked by this release, as in 1.0: DRC beyond the deck's 40 of 200 windows
and its stock rule classes, antennas (ASAP7 has no rules), LVS with devices,
the SRAM macros beyond their typical-only abstract views, and the views at a
chip level. The sign-off notes list what sign-off left out or estimated, with
what covers each item (sign-off notes, section What was not checked).
