r29: release 1.8, reset mends at the ports
==========================================

Release 1.8 mends two reset defects at the ports of release 1.7 and lays both
layouts out again from synthesis. Both layouts are signed off at both grades.

The node took ring commands while the core was frozen in reset
--------------------------------------------------------------

A core or ring reset that falls with both clocks running, and during which
``core_clk`` stops once the core domain is in reset, ends during the stop. The
ring side saw the core domain's acknowledgement rise during its view of the
reset, so it raised no request, and its clearing flag fell one ring edge after
the view. The node then took the core as available and accepted commands,
while the core side of the crossing stayed frozen in reset. After the restart
the core side waited for a flag that it had not seen, the ring side raised the
flag again, and the commands taken in the stop were answered ``RESET`` from
the queue. The interface requires ``RESET`` in their own slots until the clock
runs again (interface, section Core clock stopped). A second stop a few
nanoseconds after a restart that follows a reset wholly inside a stop did the
same: the acknowledgement rose in the few core cycles between, the ring side
dropped its request and the flag, and the core domain stayed frozen in its
catch-up reset.

In both cases nothing in the ring domain showed that the core side had not
reopened. The core side now registers a level that is high while it is out of
reset and does not wait for a flag that it has not seen (``core_open_q``),
and the node takes the core as unavailable until it sees that level high
through two ring flops (``u_core_open_sync``). A stop freezes the level, so a
core side held in reset by the stop reads as closed whatever reset and stop
led there (specification, section Clearing handshake).

The first repair tried sent the inverse of the core side's whole clearing
through the two ring flops (commit e5991c3). It removed both cases, but with
both clocks running it kept the node refusing until ``e4'`` instead of
``e2'``, since the core side leaves its wait only after it sees the flag
fall. The locked bench allows ``RESET`` only up to ``e2'`` and failed 11 of
its 12 runs, each first at 76.4 ns::

  ERROR slot 8: command 0 (addr 2000) answered RESET with no core reset

The level used now rises about three core cycles after the reset input
rises, is seen by ``e3'``, and leaves every window of the node's reset timing
as it was (measured at both grades and four ring phases: refused through
``e2'``, accepted from ``e3'``, for a core and a ring reset).

A fill taken at the edge that cleared the fill FIFO
----------------------------------------------------

``fill_fifo.sv`` cleared its pointers, its count and its registered
``fill_ready`` with the same synchronized reset at the same edge. A registered
``fill_ready`` falls only at the edge after that reset rises, which is the
edge that cleared the pointers, so a fill offered there was taken at the ports
and never stored. The pointers and the count now clear one edge later, from a
register of the reset (``clear_q``), and ``fill_ready`` still falls at the
first edge. A fill taken at that edge is stored and then lost with the other
waiting fills, as the interface allows. After the reset ``fill_ready`` rises
at the edge that clears the pointers for the last time, so the port edges are
unchanged: low from the third core edge after the fall, high again from the
third after the rise (interface, section Core reset (``core_rst_n``)). The
fill port is the block's only port with a ready. The crossing FIFOs hold their
flags safe on the unregistered reset, so they do not share the pattern.

Tests
-----

The reset-stop bench (``tests/reset_stop_tb.sv``) has new rules and two new
tests:

- ``RESET`` in a command's own slots is required after any reset released
  while ``core_clk`` is stopped, from 24 ns after the release until the
  restart, also when the clock stopped inside the reset. The running-fall
  rounds of ``core_stop``, ``ring_stop`` and ``both_stop`` and the sweep are
  case A. A counter of these refusals must reach 8.
- ``+test=restop``: core, ring and both resets wholly inside a stop, a
  restart, and a second stop 1 to 10 ns later. Commands from 24 ns into the
  second stop must be refused ``RESET`` in their own slots.
- ``+test=fill_edge``: fills offered in every cycle into a filling or full
  FIFO while core resets fall. In the RTL run a probe inside the fill FIFO
  requires every fill taken at the ports to be stored at its edge, and counts
  the fills taken at the edge at which the FIFO sees the reset (at least 8).

Each test on the RTL of release 1.7 (23aefdc) and on the mended RTL, with
seed 1:

.. list-table::
   :header-rows: 1
   :widths: 14 50 18

   * - Test
     - Release 1.7, first error
     - Mended
   * - ``core_stop``
     - FAIL, 37 errors: ``[core, running fall, queue, round 0] command 133
       (read 2001) not refused in its own slots, expected RESET``
     - PASS
   * - ``ring_stop``
     - FAIL, 33 errors, the same on a ring reset
     - PASS
   * - ``both_stop``
     - FAIL, 33 errors
     - PASS
   * - ``sweep``
     - FAIL, 81 errors: ``[sweep core reset, reset first, point 2] command
       765 not refused in its own slots``
     - PASS
   * - ``running``
     - PASS (no stop)
     - PASS
   * - ``restop``
     - FAIL, 52 errors: ``[restop ring reset, 4.6 ns run, round 0] command
       95 (write 2000) not refused in its own slots``
     - PASS
   * - ``fill_edge``
     - FAIL, 23 errors: ``fill taken at the ports but not stored: FIFO count
       0 and write pointer 0, expected 7 and 11``
     - PASS

On the mended RTL every test also passed with seeds 2, 3 and 5, ``restop``
with 6, 8, 9 and 13, and ``fill_edge`` with 7 and 11. The netlist runs
(``make reset-stop-netlist``) compile the bench without the fill FIFO's probe,
so there ``fill_edge`` checks only the ports, which cannot tell the defect.

Two planted faults in ``signoff/skew_engine_common.toml`` put each defect back
and must fail the reset-stop bench: the node without the open level fails
``core_stop`` (and every test with a stop), and the fill FIFO clearing at the
first edge fails ``fill_edge``. The planted fault of review case R4, flags
safe only from the registered clear, no longer failed the locked bench's
``core_reset`` run on the mended RTL, because the open level hides it at the
ports in simulation. It is now planted together with the open level's
removal, and fails that run as it did on release 1.7. Three fault patches
whose context the mend moved were made again with the same changes.

``make bench`` (lock, design, locked bench, mutants and coverage) passed on
the mended RTL: 16 of 16 bench runs, 30 of 30 mutants, lines 100% and
branches 99.3%.

Layout
------

The mends add four registers (``core_open_q`` and ``clear_q`` on
``core_clk``, the two flops of ``u_core_open_sync`` on ``ring_clk``). We laid
both layouts out again from synthesis with the scripts as they were, rather
than fixing release 1.7's databases in metal. A metal fix would have used both
spare ``ring_clk`` flops of the ring fence and two spare ``core_clk`` flops,
and moved the reset input of the logic in front of 13 pointer and count
flops, each layout with its own gate list, while a new run keeps every stage
and check of the flow as it is.
No ECO script or patch was written, so none stays outside the build.

The flow ran unchanged at eight threads from synthesis to Vt recovery on each
layout, in about four minutes a layout. Synthesis gives 21,039 cells, and the
core of 353 rows starts at 54.2% as before. Timing at the end of the flow, at
SS and 1000 MHz in the flow's own timer::

  released  13_vt: setup WNS 39.3 ps, TNS 0.0 ps at SS; hold WNS 30.5 ps at SS, 7.3 ps at FF
  compact   13_vt: setup WNS 38.4 ps, TNS 0.0 ps at SS; hold WNS 26.1 ps at SS, 7.4 ps at FF

Against release 1.7 (run r27), in sign-off:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Released 1.7
     - Released 1.8
     - Compact 1.7
     - Compact 1.8
   * - Setup at SS, 1000 MHz
     - +32.1 ps
     - +43.4 ps
     - +42.6 ps
     - +35.6 ps
   * - Setup at SS, 937.5 MHz
     - +98.8 ps
     - +110.1 ps
     - +109.3 ps
     - +102.3 ps
   * - Hold at FF
     - +5.2 ps
     - +7.9 ps
     - +7.5 ps
     - +6.9 ps
   * - Placed cells, cell area
     - 25,938, 4,102 um2
     - 26,078, 4,140 um2
     - 26,029, 4,097 um2
     - 26,129, 4,117 um2
   * - Registers
     - 4,899
     - 4,903
     - 4,899
     - 4,903
   * - SLVT and RVT after recovery
     - 2.8%, 84.2%
     - 4.1%, 83.7%
     - 2.5%, 85.4%
     - 4.1%, 83.8%
   * - Power at 1000 MHz
     - 45.73 mW
     - 45.72 mW
     - 45.55 mW
     - 45.77 mW
   * - Wire length
     - 331,395 um
     - 333,295 um
     - 317,625 um
     - 319,613 um

The compact layout is now limited by the fill FIFO's count into
``fill_ready`` (+35.6 ps at 1000 MHz), 9 ps below its next class. Every macro
lead of the released layout is inside its window after routing (41.2 to
47.5 ps), and row store 3 of the compact layout leads by 39.9 ps, 0.1 ps
under it, with its hold and setup met in sign-off. The own checks that ``make
signoff`` runs, and ``flow-check``, ``equivalence`` and ``early``, passed on
both layouts in the working tree before the release run. The compact
layout's pins are where release 1.7 had them. On the released layout the ring
unit synthesizes to 1,716 cells instead of 1,741, its fence starts one row
higher (45.90 instead of 45.63 um), and the 120 requote pins below it moved
along the east edge by at most 0.29 um, with their edge, layer and order
kept. Every other pin is where release 1.7 had it.

Sign-off
--------

Sign-off's record of the new layouts was written first in the working tree,
one configuration after the other at eight threads, with ``signoff run
--record``, and committed as ``runs/signoff.csv``. Three of the four runs
passed whole (skew_engine 14 min 45 s, skew_engine_compact_1000 14 min 44 s,
skew_engine_compact 17 min 29 s). The first, skew_engine_1000, failed only
its faults check on the planted fault of case R4 (see Tests), which was then
planted again; its figures were recorded all the same, and the faults check
passed 15 of 15 in the three runs after it.

The release run was made from a fresh clone of commit 56323eb, with an empty
build folder, an empty ``HOME`` and a copy of the specification's lock beside
the clone. A plain ``make signoff`` at eight threads rebuilt both layouts from
synthesis, wrote each layout's views, ran the whole sign-off of the four
configurations one after the other and every own check on each layout, and
compared each layout's final DEF with release 1.8's rows. It took
84 min 19 s::

  SIGN-OFF OF BOTH LAYOUTS
  skew_engine: SIGN-OFF SUMMARY
  (fourteen steps, from final to reset-stop-netlist, each passed)
  skew_engine_1000: SIGNOFF PASS skew_engine_1000: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  skew_engine: SIGNOFF PASS skew_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SLVT 4.1% of cells, at most 28%: met
  RVT 83.7% of cells, at least 35%: met
  skew_engine: 14 passed, 0 failed
  skew_engine_compact: SIGN-OFF SUMMARY
  (the same fourteen steps, each passed)
  skew_engine_compact_1000: SIGNOFF PASS skew_engine_compact_1000: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  skew_engine_compact: SIGNOFF PASS skew_engine_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SLVT 4.1% of cells, at most 28%: met
  RVT 83.8% of cells, at least 35%: met
  skew_engine_compact: 14 passed, 0 failed
  release checksum: .../build/skew_engine/13_vt.def equals release 1.8's released layout (13_vt, sha256 aea934bf...205d044f); a copy with one component moved does not
  release checksum: .../build/skew_engine_compact/13_vt.def equals release 1.8's compact layout (13_vt, sha256 b8e055c8...df554a83); a copy with one component moved does not

Nothing is pending: neither ``tb/pending`` nor ``signoff/pending`` exists.
Every ``record`` check (18 items in each configuration) passed against the
figures recorded before, and the faults check passed 15 of 15 in each.

``signoff run ... --release`` was then run on that build for each of the four
configurations, each into its own folder, one after the other on seven
threads, beside the rebuilds of earlier releases below::

  SIGNOFF PASS skew_engine_1000: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS skew_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS skew_engine_compact_1000: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS skew_engine_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Each report marks its run as a release. The runs took 17 min 24 s
(skew_engine_1000), 16 min 43 s (skew_engine), 16 min 12 s
(skew_engine_compact_1000) and 16 min 7 s (skew_engine_compact).

Continuous integration
----------------------

``.ci/run`` on a fresh clone of 56323eb, with an empty ``HOME`` and
``NUM_CORES=6`` beside the release run, passed 19 of 19 steps in 15 min 47 s.

Checksums
---------

Both final DEFs of the release build equal release 1.8's rows in
``flow/releases.tsv``, which were taken from the working tree's build before
the release run::

  aea934bfb31b0db18da60bac21f6bed8635290eebecbe50d3f9a2a72205d044f  build/skew_engine/13_vt.def
  b8e055c8383da18df9ef5e1e7dab54c755a3bd91ab714782fb9c5ef8df554a83  build/skew_engine_compact/13_vt.def

Release 1.8's rows name commit 56323eb. ``make release-rebuild RELEASE=1.8``
rebuilt its released layout from that commit in a clean clone in 225 s, and
``RELEASE_LAYOUT=compact`` its compact layout in 252 s, and both matched.

Earlier releases
----------------

Releases 1.0 to 1.7 were rebuilt from their own commits with ``make
release-rebuild RELEASE=N`` at eight threads during this release, and each
final DEF matched its checksum in ``flow/releases.tsv`` (1.0 in 109 s, 1.1 in
126 s, 1.2 in 153 s, 1.3 in 183 s, 1.4 in 192 s, 1.5 in 207 s, and 1.6 and
1.7, the compact layout, in 210 s each). The rebuilds ran beside the release
runs above.

Ring model
----------

The ring model takes the 1.8 logic as ``RELEASE`` 18: the core side's open
level as a core register frozen while ``core_clk`` is stopped, its two ring
flops whose first may miss a change made in the same cycle, and the node's
unavailability. A new check holds that an accepted command is answered
``RESET`` from the queue only if a reset input fell after it was taken, or at
most three ring edges before. A new run, ``ring_two_stops``, holds one pulse
and two stops without the liveness properties, which took 491 s at that cut.
``make model`` at eight threads passed in 6 min 37 s:

.. list-table::
   :header-rows: 1
   :widths: 22 38 20 20

   * - Run
     - Cut
     - States
     - Result
   * - ``ring``
     - one pulse after the first, one stop
     - 2,503,254
     - passes in 209 s, every cover reached
   * - ``ring_two_pulses``
     - two pulses, no stop
     - 1,175,506
     - passes in 100 s
   * - ``ring_two_stops``
     - one pulse, two stops, no liveness
     - 5,681,672
     - passes in 51 s, the second stop's cover reached 512 times
   * - ``lane``
     - unchanged
     - 779,904
     - passes in 4 s
   * - ``ring_1_7``
     - as ``ring``, release 1.7's logic
     - 24,745
     - fails as it must in 0 s, "accepted command answered RESET from the
       queue with no reset since it was taken"
   * - ``ring_1_1``
     - as ``ring``, release 1.1's logic
     - 260,829
     - fails as it must in 2 s

The shortest trace of release 1.7's logic at the ``ring`` cut is case A, with
the command taken just after the restart, before the core side raises the
flag again. With case A ruled out by a one-off assumption, the same logic
fails case B at the two-stop cut in 27 steps: a ring reset missed in the
first stop, the catch-up reset after the restart, the request dropped, the
clock stopped again one ring cycle later and the flag fallen in the second
stop. The one-off runs are not kept. The status synchronizers of the model
miss a change together, so the skew between the open level's synchronizer and
the acknowledgements' is explored only in two runs made once outside ``make
model`` with the open level missing on its own (two stops: 7,288,996 states,
120 s; two pulses with liveness: 1,755,248 states, 283 s). Both passed.

Documents
---------

The interface now states what the mended design does at the reset edges,
and closes four points where a reader had to guess:

- Core reset: ``fill_ready``, ``rq_valid`` and ``md_out_valid`` are low from
  the third core edge after ``core_rst_n`` falls, ``fill_ready`` is high again
  from the third after it rises, a record or ``fill_ready`` may still be seen
  in the cycle after the second edge, a fill taken at the edge at which
  ``fill_ready`` falls is lost with the waiting fills, and ``md_in`` words
  from the second edge after the fall to the second after the rise are
  dropped. These edges were measured in simulation at both grades.
- Fills: an offer that has not been taken may be withdrawn or changed.
- Outstanding commands and order: with both clocks running and no reset or
  stop near, a response is ready to send within six ring cycles of the later
  of its header and the previous response. The specification derives the
  bound from the command timing (five ring edges, six with a metastable first
  flop). A simulation of 618 commands at each of four ring phases and both
  grades, with half of them memory commands and fills offered in every cycle,
  saw at most five.
- Core clock stopped: the rule after a release covers a reset that fell
  before the stop, and a second stop is stated by what the ports show.

The design review now names the two pointer synchronizers (design review,
section Not covered). The specification describes the open level and the fill
FIFO's delayed clear, and its tables of the node's reset timing are
unchanged, since the level changes no window with both clocks running.

What failed or was not checked
------------------------------

- The netlist runs of the reset-stop bench leave out the fill FIFO's probe,
  so on a netlist ``fill_edge`` checks only the ports.
- The bench requires ``RESET`` in a second stop only when the stop begins
  within 10 ns of the restart. The interface's case of a core side that
  caught up just before a second stop, where the node serves again within
  three ring cycles, is not driven by any bench.
- Release 1.8 keeps layout revision 2, so ``INFO`` does not tell it from
  releases 1.5 to 1.7.
- The first run of the sign-off that recorded the released layout at
  1000 MHz failed its faults check on the planted fault of case R4 (above);
  its figures were recorded and the other three configurations passed whole
  in the working tree before the release run.
- The flow now reads the fill ports about 7 ps worse than sign-off on both
  layouts, for a cause not looked into (sign-off notes, section Flow timer
  on the fill ports).
- Row store 3 of the compact layout leads by 39.9 ps, 0.1 ps under its
  window (see section Layout).
