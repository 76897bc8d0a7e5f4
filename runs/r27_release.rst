r27: release 1.6
================

The release run was made from a fresh clone of commit b714e04, with an empty
build folder, an empty ``HOME`` and a copy of the specification's lock beside
the clone. A plain ``make signoff``, at the flow's default of eight threads,
rebuilt both layouts from synthesis, wrote each layout's views, ran the whole
sign-off of the four configurations one after the other and every own check on
each layout, and compared the released layout's final DEF with release 1.5's.
It took 93 min 17 s::

  SIGN-OFF OF BOTH LAYOUTS
  skew_engine: SIGN-OFF SUMMARY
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
  skew_engine: 14 passed, 0 failed
  skew_engine_compact: SIGN-OFF SUMMARY
  (the same fourteen steps, each passed)
  skew_engine_compact_1000: SIGNOFF PASS skew_engine_compact_1000: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  skew_engine_compact: SIGNOFF PASS skew_engine_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SLVT 2.5% of cells, at most 28%: met
  RVT 85.4% of cells, at least 35%: met
  skew_engine_compact: 14 passed, 0 failed
  release checksum: .../build/skew_engine/13_vt.def equals release 1.5 (13_vt, sha256 38606254...8c1c5a7a); a copy with one component moved does not

Nothing is pending: neither ``tb/pending`` nor ``signoff/pending`` exists.
Every ``record`` check passed against the figures of runs r24 and r26. The
released layout's final DEF equals release 1.5's byte for byte, and the
compact layout's equals the one that run r26 signed off (sha256
``8572e63e...f841dd32``), so every figure of r26 is also r27's.

``signoff run ... --release`` was then run on that build for each of the four
configurations, each into its own folder, one after the other on eight
threads::

  SIGNOFF PASS skew_engine_1000: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS skew_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS skew_engine_compact_1000: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS skew_engine_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Each report marks its run as a release with nothing left out. The runs took 17
min 25 s (skew_engine_1000), 18 min 20 s (skew_engine), 18 min 47 s
(skew_engine_compact_1000), 19 min 10 s (skew_engine_compact).

Earlier releases
----------------

Releases 1.0 to 1.5 were rebuilt from their own commits with ``make
release-rebuild RELEASE=N`` at eight threads during this release, and each
final DEF matched its checksum in ``flow/releases.tsv`` (1.0 in 166 s, 1.1 in
191 s, 1.2 in 217 s, 1.3 in 221 s, 1.4 in 216 s, 1.5 in 254 s). Release 1.6's
row is the compact layout: ``make release-rebuild RELEASE=1.6`` rebuilt it
from b714e04 in 291 s and matched.

Release 1.6 against release 1.5
-------------------------------

Sign-off's figures of the release runs. The released layout's column is also
release 1.5's (r24), since its database is the same.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Released layout (1.5 and 1.6)
     - Compact layout (1.6)
   * - Setup, functional, SS / TT / FF, 1000 MHz
     - +32.1 / +192.4 / +259.4 ps
     - +42.6 / +185.1 / +252.7 ps
   * - Setup, functional, SS / TT / FF, 937.5 MHz
     - +98.8 / +259.0 / +326.1 ps
     - +109.3 / +251.8 / +319.4 ps
   * - Setup, shift, SS, 1000 / 937.5 MHz
     - +673.7 / +740.4 ps
     - +682.5 / +749.2 ps
   * - Hold, both modes, SS / TT / FF
     - +24.2 / +11.0 / +5.2 ps
     - +27.5 / +16.8 / +7.5 ps
   * - Register skew
     - 36.5 ps
     - 31.3 ps
   * - Power at 1000 / 937.5 MHz
     - 45.73 / 43.07 mW
     - 45.55 / 42.90 mW
   * - IR drop at 1000 MHz
     - 0.90% (6.29 mV)
     - 0.84% (5.85 mV)
   * - Die, utilization after routing
     - 199.26 x 99.63 um, 58.0%
     - 184.14 x 92.07 um, 68.2%
   * - Placed standard cells, cell area
     - 25,938, 4,102 um2
     - 26,029, 4,097 um2
   * - Wire length, vias
     - 331,395 um, 283,982
     - 317,625 um, 286,650
   * - DRC: router and judged markers; stock markers not judged
     - 0; 28,792
     - 0; 27,627
   * - Vt mix after recovery (SLVT, RVT)
     - 2.8%, 84.2%
     - 2.5%, 85.4%
   * - Spares, used
     - 660 in 55 clusters, 0
     - 660 in 55 clusters, 0
   * - Scan chains
     - 7 of 642 flops and 1 of 405
     - 7 of 642 flops and 1 of 405

Continuous integration
----------------------

``.ci/run`` on a clean clone with an empty ``HOME`` passed 18 of 18 steps,
on commit 576a4ce in 17 min 37 s with other runs beside it, and on commit
9314b17, whose flow is that of the release, in 16 min 23 s alone. It now takes both layouts through placement,
their own checks, equivalence, the early sign-off and the final stage.

Not checked
-----------

The notes of the four reports are those of r24 and r26 (sign-off notes, section
What was not checked). The ring pins' M7 fallback is exercised by neither layout.
The flow's timer on the released layout still reads the fill ports about 8 ps
better than sign-off, since the mend would move that layout's database.
