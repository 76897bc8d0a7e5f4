r28: release 1.7
================

Release 1.7 changes documents and hand-off only. Both layouts' databases are
those of release 1.6, and the flow's one change, the removal of the ring pins'
M7 fallback, leaves both floorplan DEFs byte for byte as they were.

The release run was made from a fresh clone of commit c22c334, with an empty
build folder, an empty ``HOME`` and a copy of the specification's lock beside
the clone. A plain ``make signoff`` at eight threads rebuilt both layouts from
synthesis, wrote each layout's views, ran the whole sign-off of the four
configurations one after the other and every own check on each layout, and
compared each layout's final DEF with its release's checksum. It took
93 min 15 s::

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
  release checksum: .../build/skew_engine_compact/13_vt.def equals release 1.6 (13_vt, sha256 8572e63e...f841dd32); a copy with one component moved does not

Nothing is pending: neither ``tb/pending`` nor ``signoff/pending`` exists.
Every ``record`` check (18 items in each configuration) passed against the
figures of runs r24 and r26, so every figure of r27 is also r28's. A CI run of
the same commit (below) ran beside the first 17 minutes of this run.

``signoff run ... --release`` was then run on that build for each of the four
configurations, each into its own folder, one after the other on eight
threads::

  SIGNOFF PASS skew_engine_1000: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS skew_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS skew_engine_compact_1000: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS skew_engine_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Each report marks its run as a release. The runs took 18 min 41 s
(skew_engine_1000), 19 min 9 s (skew_engine), 17 min 17 s
(skew_engine_compact_1000) and 18 min 6 s (skew_engine_compact).

Checksums
---------

Both final DEFs of the release build equal their rows in ``flow/releases.tsv``::

  3860625483b903c26aa9abb9e7877abae8260e34cf161461e1593fbd8c1c5a7a  build/skew_engine/13_vt.def
  8572e63ed27a89c48b6da4529d29bf219f4f140ca3c98dcf8bf29d16f841dd32  build/skew_engine_compact/13_vt.def

Release 1.7's own row is the compact layout at c22c334, with release 1.6's
checksum. ``make release-rebuild RELEASE=1.7`` rebuilt it in 280 s and
matched.

Earlier releases
----------------

Releases 1.0 to 1.6 were rebuilt from their own commits with ``make
release-rebuild RELEASE=N`` at eight threads during this release, and each
final DEF matched its checksum in ``flow/releases.tsv`` (1.0 in 166 s, 1.1 in
173 s, 1.2 in 188 s, 1.3 in 229 s, 1.4 in 238 s, 1.5 in 321 s, and 1.6, the
compact layout, in 354 s).

Protocol models
---------------

``make model`` at commit a735439, on eight threads with a limit of five
minutes a run, passed in 5 min 58 s with other runs on the machine::

  ring: No error found.
  ring: 2652934 states, 18997877 rules fired in 229s.
  ring_two_pulses: No error found.
  ring_two_pulses: 1178484 states, 7636551 rules fired in 104s.
  lane: 779904 states, 3954880 rules fired in 3s.
  ring_1_1: Assertion failed: ...: core domain not reset after a core reset
  ring_1_1: 163851 states, 913356 rules fired in 1s.
  ring_1_1: fails as expected

Before this release the ring model allowed two pulses after the first and one
stop. Its safety search took about eight minutes and its liveness proof did
not finish, so ``make model`` failed at the limit. We measured each cut on
eight threads before choosing, with a release rebuild or a new user's trial
running beside it:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Cut and checks
     - States
     - Time
   * - one pulse, one stop: safety and covers
     - 2,652,934
     - 31 s (six threads)
   * - one pulse, one stop: with both liveness properties
     - 2,652,934
     - 229 to 259 s
   * - one pulse, one stop: one liveness property alone
     - 2,652,934
     - 150 s (every command answered), 234 s (node serves again)
   * - two pulses, no stop: safety and liveness, covers dropped
     - 1,178,484
     - 104 to 111 s
   * - two pulses, one stop: safety and covers, liveness dropped
     - 39,725,520
     - 348 s, no error, all 28 covers reached
   * - one pulse, one stop, safety and covers, exhaustive symmetry
       reduction
     - 2,652,934
     - 61 s (six threads), twice the default reduction's time for the same
       states

The liveness proof runs mostly on one thread (10 min 12 s of processor time
in the 5 min 58 s of ``make model``), so more threads do not shorten it. Two
liveness runs each with one property took longer together than one run with
both. ``make model`` therefore runs one pulse with one stop, with everything,
and two pulses without a stop. The run of two pulses with a stop was made
once, outside ``make model``, and is the only check of that combination
(specification, section What the cuts leave out).

Ring pins
---------

The floorplan placed every second ring pin on M7 where a ring fence was
narrower than the 68 pins need at one M5 track in four. Neither layout needed
it, and no test reached it, so the branch is removed (design review C19). The
floorplan now stops with an error on a fence too narrow, and the floorplan
check holds ring pins to M5. ``make floorplan`` of both layouts at commit
fbfca84 gave the same ``1_synth.v`` and ``2_floorplan.def`` as release 1.6,
byte for byte.

Documents
---------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Document
     - Lines at 1.6
     - Lines at 1.7
   * - README
     - 502
     - 199
   * - specification
     - 3,679
     - 1,909
   * - interface
     - 627
     - 534
   * - integration notes
     - 895
     - 648
   * - sign-off notes (new)
     - 0
     - 618
   * - design review
     - 932
     - 943

The README's release table, layouts and grades, views and repository went to
the integration notes, each under a section of the same name (integration
notes, section Layouts and speed grades). Its table of what was not checked
went to the new sign-off notes (sign-off notes, section What was not checked),
and its open items too (sign-off notes, section Open items). Narrative from
the specification went to run records r05, r16, r17, r19, r22, r23, r24 and
r26. ``make doc-check``, now in CI, checks that each of the 103 sections
cited by title exists, and fails on a copy with a renamed heading and a
citation of a missing section.

New user's trial
----------------

A fresh clone of commit 587ab9f was followed by its README alone, with an
empty ``HOME`` and eight threads:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Command
     - Time
     - Result
   * - ``make views``, empty build folder
     - 6 min 25 s
     - 11 views, as the integration notes list
   * - ``make views LAYOUT=compact``
     - 5 min 19 s
     - 11 views
   * - ``.ci/run`` after both layouts were built
     - 8 min 54 s
     - 19 passed, 0 failed
   * - ``.ci/run``, empty build folder
     - 16 min 49 s
     - 19 passed, 0 failed

Both final DEFs matched their checksums. The trial found these gaps, each
fixed in the README or the integration notes at commit c22c334:

- how to check the tools, and the versions of OpenROAD, KLayout and
  ``rumur``: a list of the tools with their version commands;
- the platform folder and its default: ``$FLOW_HOME/platforms/asap7``, with
  ``/opt/orfs/flow``;
- where the specification's lock must be: beside the checkout;
- ``SIGNOFF PARTIAL`` in ``make ci`` looked like a failure: the README says it
  is expected and what a pass prints;
- the citation check was missing from the description of ``make ci``: added;
- the CI time named an unrelated commit, and ``make views`` had no time: both
  times given from this trial;
- the integration notes gave the compact views' folder without ``views/``:
  corrected;
- no quick check of a built database: the checksum targets are listed;
- the simulator's own thread count (``SIM_THREADS``): stated;
- which views are checked by checksum, and why the SPEF files differ between
  builds: stated in the integration notes.

Continuous integration
----------------------

``.ci/run`` on a clean clone of c22c334 with an empty ``HOME`` passed 19 of 19
steps in 16 min 48 s, with the release run beside it. The new step is the
citation check.

Not checked
-----------

The notes of the four reports are those of r24 and r26 (sign-off notes,
section What was not checked). The ring model's two pulses with a stop have no
liveness proof. The flow's timer on the released layout still reads the fill
ports about 8 ps better than sign-off, since the mend would move that
layout's database.
