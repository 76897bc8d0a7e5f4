r30: release 1.9, the fill FIFO after a core reset of one cycle
===============================================================

Release 1.9 mends the fill FIFO of release 1.8, which let dispatch take a
fill that waited through a core reset of one cycle, and lays both layouts out
again from synthesis. Both layouts are signed off at both grades.

A waiting fill dispatched after a reset of one cycle
----------------------------------------------------

The interface allows ``core_clk`` to restart less than 8 ns before a core
reset rises (interface, section Core clock stopped). When the reset falls in
the stop and rises a fraction of a cycle after the first edge of the restart
(``c1``), the core reset synchronizer samples the input low at ``c1`` and high
at ``c2``, so the core domain's reset is high for one cycle and is seen at
``c3`` only.

Release 1.8 cleared the fill FIFO's pointers and count one edge after
``fill_ready`` falls, from ``clear_q``, a register of the reset, so that a
fill taken at the first reset edge is stored before it is lost. After a reset
of one cycle that later edge is ``c4``, where the reset is already low again.
Dispatch, whose ``recent`` register had cleared at ``c3``, then saw the
waiting fills as the FIFO's head, since the count clears only at that edge,
and popped one. The lanes, out of reset at ``c4``, loaded it and presented
its records from ``c1 + 13``, although the interface loses every waiting fill
and presents no record of a lost fill after the reset (interface, section
Core reset (``core_rst_n``)). With release 1.7's FIFO the pointers cleared at
``c3`` and nothing was popped. A reset of two cycles or more is not affected,
because the count has cleared one edge before the reset falls.

The same edge has a second reader. ``fill_ready`` is registered at ``c4``
from the next count, which release 1.8 took from the count before the clear.
With the FIFO full and dispatch held by a memory command through the stop, no
fill is popped at ``c1`` to ``c3``. In release 1.8 the pop at ``c4`` hid this,
but with the head held not valid ``fill_ready`` stays low at ``c4``, the third
edge after the rise, and rises only at ``c5``, as the repair that does only
that shows (see Tests).

Both readers are mended in ``rtl/fill_fifo.sv``:

- the head is not valid at an edge with ``clear_q`` high, so dispatch pops
  nothing there;
- the next count is 0 at such an edge, and ``fill_ready`` is registered from
  it.

No fill is taken at an edge with ``clear_q`` high, since ``fill_ready`` fell
at the edge before, so a fill taken at the first reset edge is still stored
at its edge and then lost with the others. With both clocks running and a
reset of 32 ns nothing changes at the ports. The mend adds no register.

Every other register of the core domain with a reset value takes it at the
first edge of the reset (the pipelines' valid flags, dispatch's ``recent``,
the configuration unit, ``LIMIT``, the saturation flags, the core side of
the crossing). Of the registers in ``rtl/`` that are written from a
registered reset, ``clear_q`` is the only one that clears state; the others
are the acknowledgements and levels of the clearing handshake. The
specification now says so (specification, section Resets).

Tests
-----

The reset-stop bench has a new test, ``+test=late_rise``, and follows the
interface for short resets in every test: the third core edge after the fall
is in reset even when the core saw the input low at only one or two edges,
and ``fill_ready`` must be high at the third edge after the rise.

Each round of ``late_rise`` offers fills until they are taken, stops
``core_clk``, lets the core reset fall in the stop, refuses one command in
it, and restarts the clock at a set phase of the ring clock. The reset rises
0.1 to 0.9 of a cycle after the first edge of the restart. No fill is offered
after the stop, and from the third edge after the restart until 120 ns after
it no record may be presented. Half of the rounds hold dispatch with a hedge
read and the FIFO full when the clock stops. Rounds alternate between both
grades, and each combination of fraction, variant and grade is run once in
the 36 rounds. A second core reset, which the interface allows after such a
late rise, is seen as ``fill_ready`` falling again; ``fill_ready`` is free
from the fourth edge after the rise until 120 ns after the restart, and the
test requires rounds with and without it. The RTL run's probe counts the
resets of one cycle with fills waiting in the FIFO and with it full.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - RTL, seed 1
     - ``late_rise``
   * - release 1.8 (56323eb)
     - FAIL, 60 errors, first ``[late rise 0.1 cycle after the restart,
       dispatching, 937 MHz, ring phase 0.30 ns, round 0] record on lanes
       0001 (...05000286) at edge 14 after the restart, with no fill offered
       since the stop``
   * - release 1.8 with the head held not valid only
     - FAIL, 18 errors, each in a held round: ``fill_ready low with the core
       out of reset and 0 fills at most waiting (edge 4 after the restart)``
   * - mended
     - PASS: 29 rounds with a second core reset, 7 without, 18 held with the
       FIFO full; 36 resets of one cycle with fills waiting, 18 with the FIFO
       full

The mended RTL also passed ``late_rise`` with seed 3, and every other
reset-stop test with seeds 1, 2 and 3 under the new edge rules. The netlist
written from release 1.8's released layout fails ``late_rise`` at the ports
as well (72 errors, the first the same record at edge 14); the netlists of
both new layouts pass it.

Two planted faults in ``signoff/skew_engine_common.toml`` put each half of the
mend back and must fail ``late_rise`` in ``make reset-stop-rtl``:
``fault_late_head`` (the head valid at the clearing edge) and
``fault_ready_stale_count`` (``fill_ready`` from the count before it). The
fault of release 1.8's mend, ``fault_fill_clear_edge``, and the kept
reset-from-unknown patch ``reset_x_fifo_count`` were made again against the
new lines. The first still fails ``fill_edge`` (23 errors); the second still
leaves ``fill_ready`` unknown after reset in the RTL run of the
reset-from-unknown bench (481 unknown control output bits in 1,517 checks).

The first sign-off run that recorded the new layouts failed its mutants
check, because sign-off's build of the reset-stop bench refused an increment
inside a logical or in the new test. The wait counter was moved out of the
condition (commit 5f8d8b9), and a sign-off of bench, mutants and coverage
then passed: 16 of 16 bench runs, lines 100%, branches 99.3%, 30 of 30
mutants. The same two control mutants as before survive the locked bench and
are caught by the reset-stop bench's ``both_stop`` run.

The ring model was not run again: it reduces fills and records to whether the
core domain has been reset, and the clearing logic that it holds is release
1.8's, which 1.9 keeps.

Layout
------

Both layouts ran again from synthesis with the scripts as they were, at eight
threads, rather than fixing release 1.8's databases in metal: the mend moves
the inputs of the FIFO's count, its ready flag and its head, which a new run
closes with every stage and check of the flow as it is. No ECO script or
patch was written, so none stays outside the build.

Synthesis gives 20,979 cells in the flow's count, 60 fewer than release 1.8,
and the ring unit 1,728 cells instead of 1,716. The ring fence therefore
starts one row lower on both layouts (released 45.63 um, as in release 1.7;
compact 37.53 instead of 37.80 um), and the 120 requote pins below it move
down the east edge by at most 0.288 um on both, with their edge, layer and
order kept. The released layout's pins are now equal to those of release
1.5's layout, rebuilt from its commit and compared pin by pin; every other
compact pin is where release 1.8 had it. Final global routes had no overflow.

Timing at the end of the flow, at SS and 1000 MHz in the flow's own timer::

  released  13_vt: setup WNS 28.6 ps, TNS 0.0 ps at SS; hold WNS 25.8 ps at SS, 4.2 ps at FF
  compact   13_vt: setup WNS 37.2 ps, TNS 0.0 ps at SS; hold WNS 29.8 ps at SS, 6.5 ps at FF

Against release 1.8 (run r29), in sign-off:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Released 1.8
     - Released 1.9
     - Compact 1.8
     - Compact 1.9
   * - Setup at SS, 1000 MHz
     - +43.4 ps
     - +33.7 ps
     - +35.6 ps
     - +44.6 ps
   * - Setup at SS, 937.5 MHz
     - +110.1 ps
     - +100.4 ps
     - +102.3 ps
     - +111.2 ps
   * - Hold at FF
     - +7.9 ps
     - +4.0 ps
     - +6.9 ps
     - +5.7 ps
   * - Placed cells, cell area
     - 26,078, 4,140 um2
     - 25,947, 4,134 um2
     - 26,129, 4,117 um2
     - 25,353, 4,032 um2
   * - Registers
     - 4,903
     - 4,903
     - 4,903
     - 4,903
   * - SLVT and RVT after recovery
     - 4.1%, 83.7%
     - 2.8%, 84.4%
     - 4.1%, 83.8%
     - 3.3%, 83.7%
   * - Power at 1000 MHz
     - 45.72 mW
     - 45.40 mW
     - 45.77 mW
     - 45.33 mW
   * - Wire length
     - 333,295 um
     - 330,789 um
     - 319,613 um
     - 315,924 um

The released layout is now limited by the FIFO's ``count[4]`` into
``fill_ready`` (+33.7 ps at 1000 MHz), the path that the mend lengthens, with
the same count into lane 2's broadcast valid through the head and dispatch at
+40.8 ps. After routing bank 3 of the released layout leads by 52.1 ps at FF,
2.1 ps over its window of 40 to 50 ps (43.7 to 46.2 ps for all eight macros
at the clock tree stage), with its setup and hold met in sign-off. Every lead
of the compact layout is inside the window (43.0 to 47.4 ps), row store 3's
included. The own checks that ``make signoff`` runs, and ``flow-check``,
``equivalence`` and ``early``, passed on both layouts in the working tree
before the release run.

Sign-off
--------

Sign-off's record of the new layouts was written first in the working tree,
one configuration after the other at fourteen threads, with ``signoff run
--record``, and committed as ``runs/signoff.csv``. All four passed whole:
skew_engine_1000 in 13 min 17 s, skew_engine in 13 min 27 s,
skew_engine_compact_1000 in 12 min 44 s and skew_engine_compact in
13 min 17 s, each with 17 of 17 planted faults.

The release run was made from a fresh clone of commit 6c85d7a, with an empty
build folder, an empty ``HOME`` and a copy of the specification's lock beside
the clone. A plain ``make signoff`` at eight threads rebuilt both layouts from
synthesis, wrote each layout's views, ran the whole sign-off of the four
configurations one after the other and every own check on each layout, and
compared each layout's final DEF with release 1.9's rows. It took
99 min 4 s, with the rebuilds of earlier releases (below) and a CI run beside
it for part of the time::

  SIGN-OFF OF BOTH LAYOUTS
  skew_engine: SIGN-OFF SUMMARY
  (fourteen steps, from final to reset-stop-netlist, each passed)
  skew_engine_1000: SIGNOFF PASS skew_engine_1000: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  skew_engine: SIGNOFF PASS skew_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SLVT 2.8% of cells, at most 28%: met
  RVT 84.4% of cells, at least 35%: met
  skew_engine: 14 passed, 0 failed
  skew_engine_compact: SIGN-OFF SUMMARY
  (the same fourteen steps, each passed)
  skew_engine_compact_1000: SIGNOFF PASS skew_engine_compact_1000: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  skew_engine_compact: SIGNOFF PASS skew_engine_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SLVT 3.3% of cells, at most 28%: met
  RVT 83.7% of cells, at least 35%: met
  skew_engine_compact: 14 passed, 0 failed
  release checksum: .../build/skew_engine/13_vt.def equals release 1.9's released layout (13_vt, sha256 709fd473...d8749385); a copy with one component moved does not
  release checksum: .../build/skew_engine_compact/13_vt.def equals release 1.9's compact layout (13_vt, sha256 434367ea...aa2d871d); a copy with one component moved does not

Nothing is pending: neither ``tb/pending`` nor ``signoff/pending`` exists.
Every ``record`` check (18 items in each configuration) passed against the
figures recorded before, and the faults check passed 17 of 17 in each.

``signoff run ... --release`` was then run on that build for each of the four
configurations, each into its own folder, one after the other on fourteen
threads::

  SIGNOFF PASS skew_engine_1000: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS skew_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS skew_engine_compact_1000: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS skew_engine_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Each report marks its run as a release, with no check left out. The runs
took 12 min 51 s (skew_engine_1000), 12 min 58 s (skew_engine), 11 min 48 s
(skew_engine_compact_1000) and 11 min 11 s (skew_engine_compact).

Continuous integration
----------------------

``.ci/run`` on a fresh clone of 766f3de, the documents of this release, with
an empty ``HOME`` and ``NUM_CORES=6`` beside the release run, passed 19 of 19
steps in 20 min 27 s.

Checksums
---------

Both final DEFs of the release build equal release 1.9's rows in
``flow/releases.tsv``, which were taken from the working tree's build before
the release run::

  709fd4738376ee6d983a2d9fcef10096595344bab5007254fda92b57d8749385  build/skew_engine/13_vt.def
  434367ea643800e1428a116c6d8f88adf9f4db0218c8eb2332fde6ffaa2d871d  build/skew_engine_compact/13_vt.def

Release 1.9's rows name commit 6c85d7a. ``make release-rebuild RELEASE=1.9``
rebuilt its released layout from that commit in a clean clone in 247 s, and
``RELEASE_LAYOUT=compact`` its compact layout in 223 s, and both matched.

Earlier releases
----------------

Releases 1.0 to 1.8 were rebuilt from their own commits with ``make
release-rebuild RELEASE=N`` at eight threads during this release, and each
final DEF matched its checksum in ``flow/releases.tsv`` (1.0 in 148 s, 1.1 in
151 s, 1.2 in 200 s, 1.3 in 287 s, 1.4 in 280 s, 1.6 in 327 s and 1.7 in
315 s, both the compact layout, and 1.8's released and compact layouts in
279 and 351 s). Most of them ran beside the release run. Release 1.5 was
rebuilt before, beside the first layouts, to compare its requote pins with
the new released layout's, and also matched.

What failed or was not checked
------------------------------

- The first sign-off run of the new layouts failed its mutants check on the
  bench's increment (see Tests) and was stopped; the four record runs after
  the fix passed whole.
- ``late_rise`` drives the rise only 0.1 to 0.9 of a cycle after the first
  edge of the restart, with the ring idle but for one command in the stop,
  and without market data. The RTL's probe, which counts the resets of one
  cycle with fills waiting, runs only on the RTL.
- ``fill_ready`` is required high at the third edge after a late rise and
  free after it until 120 ns after the restart, since the interface does not
  time the second reset; the bench therefore does not check ``fill_ready``
  during that time beyond that edge.
- Bank 3 of the released layout leads by 52.1 ps after routing, 2.1 ps over
  its window (sign-off notes, section Bank 3 clock lead).
- The hold slack at FF of the released layout is 4.0 ps, the smallest of any
  release, and met.
- The ring model was not run again (see Tests).
- Releases 1.8 and 1.9 keep layout revision 2, so ``INFO`` does not tell them
  apart.
