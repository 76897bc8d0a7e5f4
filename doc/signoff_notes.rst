Limber-SKE sign-off notes
=========================

Limber-SKE is signed off as two layouts of one netlist, each at two speed
grades. The released layout is release 1.9's signed-off database, kept byte
for byte and checked by its checksum, so that a metal-only fix applies to it.
The compact layout, the derivative first released in 1.6, is the same netlist
at 64% starting utilization. Each layout is signed off at 1000 MHz and at 937.5 MHz, which
gives four sign-off configurations.

Sign-off is the installed ``signoff`` command, and ``make signoff`` runs it
together with the project's checks from a clean checkout. Run r30, the release
run of release 1.9, gave SIGNOFF PASS for all four configurations with nothing
pending. Release 1.9 mends the fill FIFO's clear after a core reset of one
cycle and lays both layouts out again, so every figure below is new in r30.

Sign-off configurations
-----------------------

Each configuration includes its grade's locked limits and
``signoff/skew_engine_common.toml``, which holds what the four share: the
macros' simulation models, the scan ports that layout inserts, the reset-stop
bench, the crossings with their reasons and the planted faults. The period is
set once in each configuration (``CORE_CLOCK_PERIOD``) and both modes'
constraints read it.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Configuration
     - Layout
     - Grade
     - Final DEF
   * - ``signoff/skew_engine_1000.toml``
     - released
     - 1000 MHz
     - ``build/skew_engine/13_vt.def``
   * - ``signoff/skew_engine.toml``
     - released
     - 937.5 MHz
     - ``build/skew_engine/13_vt.def``
   * - ``signoff/skew_engine_compact_1000.toml``
     - compact
     - 1000 MHz
     - ``build/skew_engine_compact/13_vt.def``
   * - ``signoff/skew_engine_compact.toml``
     - compact
     - 937.5 MHz
     - ``build/skew_engine_compact/13_vt.def``

The limits of the two layouts differ only in the outline. The compact
layout's limits hold its die to 16,850 to 17,060 um2, which is a figure of ours
and not the requirements' outline. ``signoff/skew_engine_1000_metal.toml`` is
the revision trial's configuration (``make revision-trial``), with the same
limits as the released layout at 1000 MHz, and is not part of ``make
signoff``.

What make signoff runs
----------------------

``make signoff`` removes both layouts' build folders and then, for each
layout in turn:

- builds the layout from synthesis to the final GDS (``make final``)
- writes the hand-off views (``make views``)
- runs the whole sign-off of both grades, one configuration after the other,
  and counts only a SIGNOFF PASS
- runs the checks listed under Own checks.

Steps after a failed layout are not run and count as failed. Last, each
layout's final DEF is compared with release 1.9's checksum for that layout in
``flow/releases.tsv``. Each layout writes a summary to
``logs/signoff_summary.txt`` in its build folder, and the target prints both.

The flow runs eight threads by default (``NUM_CORES``). The checksum
comparison refuses any other count, because only eight threads give the
releases' DEFs. Sign-off's lock check compares the locked limits with the
specification's lock, which must stand beside the checkout.

In run r30 ``make signoff`` took 99 min 4 s from a fresh clone, with other
runs beside it for part of the time. Each layout
passed its 14 steps, and each configuration ended with::

  SIGNOFF PASS skew_engine_1000: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The four ``signoff run ... --release`` runs on that build passed the same way
and took 11 to 13 minutes each on fourteen threads (run r30). The checks ``frozen``, ``rebuilt`` and
``levels`` have nothing to judge in a flat block without an ECO or committed
views, and ASAP7 has no antenna rules.

Results
-------

The figures are those of run r30, from the sign-off runs that recorded them
on the layouts of the release build. Figures that touch an SRAM macro rest on
the macros' typical-only views and are estimates, as are power and IR drop.

Timing
^^^^^^

Setup and hold are sign-off's, with extracted wires and 5% OCV, at the
corners SS (0.63 V, 100 C), TT and FF. Hold does not depend on the grade. TNS
is 0 in all four configurations.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Released layout
     - Compact layout
   * - Setup, functional, SS / TT / FF, 1000 MHz
     - +33.7 / +168.0 / +243.3 ps
     - +44.6 / +189.5 / +261.2 ps
   * - Setup, functional, SS / TT / FF, 937.5 MHz
     - +100.4 / +234.7 / +310.0 ps
     - +111.2 / +256.2 / +327.9 ps
   * - Setup, shift at 100 MHz, SS, 1000 / 937.5 MHz grade
     - +688.1 / +754.8 ps
     - +687.1 / +753.8 ps
   * - Hold, both modes, SS / TT / FF
     - +25.5 / +13.3 / +4.0 ps
     - +30.9 / +16.9 / +5.7 ps
   * - Register skew of ``core_clk``
     - 36.3 ps
     - 25.6 ps
   * - Port-register skew at SS (limit 50 ps)
     - 19.8 ps
     - 13.7 ps
   * - Timed endpoints, exceptions (endpoints under them)
     - 22,924, 17 (400)
     - 22,924, 17 (400)

The ring clock meets its 125 MHz in functional mode, and every clock meets
100 MHz in shift mode, in all four configurations.

Setup by class
^^^^^^^^^^^^^^

The worst setup path of each class of the closure plan at SS at 1000 MHz,
from sign-off's endpoint slacks (run r30), each endpoint's worst path sorted
by its start and end as ``make path-classes`` sorts them.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 52

   * - Class
     - Released
     - Compact
     - Worst path on the compact layout
   * - Fill ports
     - +57.6 ps
     - +53.3 ps
     - ``fill_valid`` to the fill FIFO's ``fill_ready`` register
   * - Other
     - +33.7 ps
     - +55.3 ps
     - lane 2 ``s2_match_1`` to ``sat_low_q``
   * - Accumulate loop
     - +45.9 ps
     - +44.8 ps
     - lane 3 ``s2_match_1`` to ``acc_q[39]``
   * - Multiplies
     - +33.9 ps
     - +44.6 ps
     - lane 3 ``s4_inventory[2]`` to ``s5_product_low[24]``
   * - Macros
     - +48.1 ps
     - +56.0 ps
     - the configuration unit's ``cmd_q[33]`` to bank 2's write mask
   * - Market data
     - +35.6 ps
     - +52.3 ps
     - ``md_in_valid`` to stage 1's gate enable
   * - Records
     - +262.9 ps
     - +295.2 ps
     - lane 2's record register to ``rq_data[80]``

The released layout is limited by the fill FIFO's ``count[4]`` into
``fill_ready`` (+33.7 ps, in Other), with lane 0's ratio multiply 0.2 ps and
the market-data gate enable 1.9 ps above it. The same count into lane 2's
broadcast valid, through the head and dispatch, follows at +40.8 ps. The
compact one is limited by the multiplies and the accumulate loop, within
0.2 ps of each other.

Power and IR drop
^^^^^^^^^^^^^^^^^

Power is taken on the testbench's workload run at each grade's period, in
functional mode at TT. The macros' power is what their typical-only Liberty
gives, plus the row-store power that the locked limits add. The drop is
static, from ideal supplies on the block's M9 pin shapes (18 a rail on the
released layout, 17 on the compact one). The limit is 3% a rail (21 mV of the
0.7 V supply).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Released layout
     - Compact layout
   * - Power at 1000 / 937.5 MHz
     - 45.40 / 42.77 mW
     - 45.33 / 42.69 mW
   * - of which the eight macros, at 1000 MHz
     - 39.19 mW
     - 39.20 mW
   * - Drop on VDD at 1000 MHz
     - 6.28 mV (0.90%), at lane 0's bank
     - 6.22 mV (0.89%), at a macro clock buffer in lane 1's column
   * - Drop on VSS at 1000 MHz
     - 7.12 mV (1.02%), at the root buffer of ``core_clk`` in lane 1's column
     - 5.85 mV (0.84%), at a macro clock buffer in lane 0's column
   * - Drop on VDD and VSS at 937.5 MHz
     - 5.90 mV (0.84%) and 6.72 mV (0.96%)
     - 5.88 mV (0.84%) and 5.50 mV (0.79%)

Clock tree
^^^^^^^^^^

The aims of the clock tree are those of the specification. The figures come
from the tree stage's log and from ``make clock-report`` on the routed layout
with its extraction (run r30).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Aim
     - Released layout
     - Compact layout
   * - Lane groups apart at SS, tree stage
     - 10 ps
     - 2.7 to 4.5 ps
     - 3.0 to 7.4 ps
   * - Lane groups apart at SS, after routing
     - 10 ps
     - 5.1 to 9.7 ps
     - 5.6 to 9.7 ps
   * - Bank and row-store leads at FF, tree stage
     - 40 to 50 ps
     - 43.7 to 46.2 ps
     - 44.2 to 45.7 ps
   * - Bank and row-store leads at FF, after routing
     - 40 to 50 ps
     - 42.8 to 52.1 ps
     - 43.0 to 47.4 ps
   * - Register skew (sign-off)
     - release 1.2's 51.2 ps or less
     - 36.3 ps
     - 25.6 ps

Bank 3 of the released layout leads by 52.1 ps after routing (see Bank 3
clock lead).

Layout and cells
^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Released layout
     - Compact layout
   * - Die, rows
     - 199.26 x 99.63 um (19,852 um2), 353 rows
     - 184.14 x 92.07 um (16,954 um2), 325 rows
   * - Utilization with the macros, floorplan and routed
     - 54.2% and 58.1%
     - 63.8% and 67.7%
   * - Synthesized cells
     - 20,979
     - 20,979
   * - Placed standard cells, cell area
     - 25,947, 4,134 um2
     - 25,353, 4,032 um2
   * - Macros
     - 8
     - 8
   * - Lane cells in their column, ring and configuration cells in the east
       strip (at least 95% and 80%)
     - 97.3 to 99.5%, 85.7%
     - 96.7 to 99.5%, 89.5%
   * - Spare cells, used
     - 660 in 55 clusters, 0
     - 660 in 55 clusters, 0
   * - Layout revision in ``INFO``, range of later metal fixes
     - 2, 9 to 15
     - 2, 3 to 8
   * - Scan chains
     - 2 of 643 flops, 5 of 642 and 1 of 407
     - 2 of 643 flops, 5 of 642 and 1 of 407
   * - Wire length, vias
     - 330,789 um, 281,822
     - 315,924 um, 283,536
   * - DRC markers of the router and judged rules
     - 0
     - 0
   * - DRC markers of stock rules, not judged
     - 28,772
     - 27,585

Signals are routed on M1 to M7, and M8 and M9 carry only power. The routing
check and LVS pass on both layouts.

Vt mix and leakage
^^^^^^^^^^^^^^^^^^

The Vt report counts standard cells, spares included, and leaves out taps,
end caps, fillers, decaps and macros. Leakage is that of the standard cells
at TT, 0.7 V, 25 C. The limits are SLVT at most 28% and RVT at least 35% of
cells after recovery.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Released layout
     - Compact layout
   * - SLVT, LVT, RVT before recovery
     - 10.2%, 17.2%, 72.6%
     - 11.7%, 15.8%, 72.6%
   * - SLVT, LVT, RVT after recovery
     - 2.8%, 12.7%, 84.4%
     - 3.3%, 12.9%, 83.7%
   * - Leakage before and after recovery
     - 24.79 and 10.86 uW
     - 26.23 and 11.46 uW

Bench and mutants
^^^^^^^^^^^^^^^^^

The bench figures are the same on both layouts, since they share the RTL.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (``+test=workload``)
     - Required
     - Measured
   * - Cycles a fill, sustained
     - 4
     - 4.0
   * - First and last record, cycles after acceptance
     - 13 and 16
     - 12 and 15

Every mutant drawn was caught by both benches together (30 of 30, and 20 of
20 in control logic). The locked bench alone, which is what binds at a
release, catches 18 of the 20 control mutants (see What was not checked).
Sign-off's faults check passes all 17 planted faults in ``tests/cases/``.

Own checks
----------

Sign-off leaves these to the project's scripts, and ``make signoff`` runs each of
them on each layout after the layout's sign-off. Most of them also make a
bad input and run it every time, and the check passes only if that run fails.

.. list-table::
   :header-rows: 1
   :widths: 20 42 38

   * - Target
     - What it holds
     - Bad input that must fail
   * - ``view-readback``
     - the abstract and the timing models under a small top, against the
       layout and against the routed block as sign-off timed it
     - copies of the views broken by ``tests/cases/view_readback_bad.py``
   * - ``reset-x``
     - a four-state simulation from power-up unknown on the RTL and the
       synthesized netlist, from three clock phases, in which no control
       output is unknown after both resets
     - kept as ``tests/cases/reset_x_fifo_count.patch`` (the fill FIFO's
       count without its reset), which fails the check and is not run by
       make
   * - ``scan-flush``
     - each of the eight chains traced in a netlist written from the final
       layout, then random bits shifted through all of them (4,903 flops on
       each layout, no wrong bit)
     - the used-spare list with unused spares added, and the rewired layout
       with bad lists
   * - ``vt-report``
     - the Vt mix after recovery, with the netlist before recovery reported
       beside it and not judged
     - none kept
   * - ``size-check``
     - placed standard cells against the planned 26,000 within 10%
     - a copy without a fifth of the cells
   * - ``check`` on the placed and the final layout
     - outline and utilization, routing layers, pin sides, macro
       orientation, keep-outs, taps, units in their fences and scan chains
     - copies broken rule by rule, the outline at the other layout's row
       count, and unused spares in the list
   * - ``spare-check``
     - the spare clusters against their plan and the list of used spares
     - a broken copy, the stage before the spares, bad lists
   * - ``revision-check``
     - the revision's tie nets against the layout's revision and range
     - eight copies broken by ``tests/cases/revision_bad.tcl``, the good
       layout at a wrong value and at a revision of the other layout's
       range, both layouts given one range, and a layout that is not there
   * - ``doc-check``
     - every section cited by title against the headings of the document
       cited
     - a copy with a renamed heading and a citation of a missing section
   * - ``reset-stop-rtl``, ``reset-stop-netlist``
     - the eight runs of the reset-stop bench (resets released while
       ``core_clk`` is stopped, a second stop soon after a restart, fills
       around a core reset, and a core reset released just after a restart
       with fills waiting) on the RTL and on a netlist written from the final
       layout
     - release 1.1's clearing logic (``fault_release_1_1``), the node without
       the core side's open level (``fault_open_level``), the fill FIFO
       clearing at the edge that takes a fill (``fault_fill_clear_edge``), its
       head valid at the edge that clears it (``fault_late_head``) and
       ``fill_ready`` from the count before that edge
       (``fault_ready_stale_count``), which sign-off's faults check plants and
       the RTL run must catch
   * - ``released-checksum``
     - each layout's final DEF against release 1.9's checksum for it, at
       eight threads only
     - a copy with one component moved

``make ci`` runs ``flow-check``, ``equivalence`` and ``early`` on each
layout's placed design beside the floorplan check, the revision check and the
reset-stop bench, and ``doc-check`` once. ``make signoff`` does not run these
four.

What was not checked
--------------------

Sign-off's reports of r30 note what each check left out or estimated. The
notes are the same for all four configurations but for the counts of each
layout. The table gives each note with what covers it, where anything does.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Left out or estimated
     - What covers it
   * - Both comparisons of the final netlist, with the synthesized netlist and
       with the RTL, held ``scan_en`` at 0 and left the scan outputs out.
     - The scan-flush check shifts random bits through all eight chains of the
       final netlist (see Own checks). It simulates shift alone, without
       delays. Capture is not simulated, and there are no test patterns.
   * - The comparison with the RTL is not a full proof for 400 of its 16,296
       compare points, the ``s1_product_high`` registers of the four lanes.
       Their next states rest on 64 random runs of 20,000 cycles, which found
       no difference.
     - ``make equivalence``, which CI runs, proves the netlist after scan
       stitching equal to the RTL at all outputs and macro inputs, with
       ``scan_en`` at 0 and no point left to simulation. It does not pair
       registers, so the product bits are proved through the outputs and
       macro inputs that they feed. That netlist comes before the clock
       tree, repair and Vt recovery.
   * - One set of RC rules serves the slow and the fast corner, since ASAP7
       has only one.
     - Nothing beyond the 5% early and late derates on net delay in both
       modes.
   * - Power comes from activity simulated without cell delays, so glitch
       power is left out.
     - Nothing. The power figures are estimates.
   * - The SRAM macros have typical views only, so every path that touches a
       macro, the power and the IR drop are estimates.
     - The macros take a cell derate of 10% in place of 5% in both modes, and
       each row store is charged its power budget at each grade.
   * - IR drop is static, with ideal supplies on the M9 pin shapes of each
       rail.
     - The rest of the 3% is left to the chip's grid.
   * - Crossings were not searched in shift mode.
     - The floorplan check holds each scan chain to the registers of one
       clock in the placed design, before the chains are reordered along the
       tree.
   * - The crossing check is structural. Gray coding, pulse widths and the
       stability of the FIFO words are left to the bench, and an input that
       the constraints time against a clock is taken as synchronous.
     - The bench's ring, reset and clock-stop runs pass traffic through the
       crossings with the ring clock started off the core clock's phase, in
       simulation without delays. No run checks the Gray coding or the pulse
       widths on their own. Every input but the resets has a budget on its
       own clock.
   * - Two control mutants survive the locked bench, both in the core side of
       the clearing handshake (``u_core_ack_sync`` stuck at 1 where
       ``core_covered_q`` takes the acknowledgement's rise, and
       ``core_ack_prev_q`` inverted), as in releases 1.3 and 1.4.
     - The reset-stop bench catches both outside a release, in run r30's
       draw its ``both_stop`` run. Two more of the draw were replaced as
       proved equivalent.
   * - The reset-stop bench is an extra bench, which sign-off runs only for
       coverage and mutants, never on a netlist, and does not count at a
       release.
     - The project's ``reset-stop-rtl`` and ``reset-stop-netlist`` run its eight
       runs in CI and in ``make signoff``, and the RTL run catches the five
       planted faults of the clearing logic and the fill FIFO.
   * - The reset-stop bench sees whether a fill taken at the fill FIFO's
       first reset edge is stored only through a probe inside the FIFO, which
       the netlist run leaves out. At the ports a fill lost there looks the
       same as one lost with the waiting fills.
     - The RTL run's ``fill_edge`` test, with the probe, and the planted fault
       that it must catch. The equivalence checks tie the final netlist to
       that RTL.
   * - ``RESET`` in a second stop is required by the bench only for a stop
       that begins within 10 ns of the restart, and only allowed for a later
       one. The interface's case of a core side that caught up just before the
       second stop, where the node serves again within three ring cycles, is
       not driven.
     - The ring model's ``ring_two_stops`` run, which holds a reset missed in
       a stop and a second stop at any ring cycle after the restart
       (specification, section Protocol models).
   * - The clock nets with a non-default rule (twice the spacing) were held to
       the LEF's spacing, not the rule's.
     - Nothing.
   * - Both resets are timed by a maximum delay of one core period from the
       port, with no port budget.
     - The crossing check traces each reset into its two-flop synchronizers,
       and the reset-from-unknown check and the bench's reset runs exercise
       them. The chip must time the reset inputs against the block's figure
       in the timing models (integration notes, section Views).
   * - The DRC deck ran on 40 of the released die's 200 windows and 38 of the
       compact die's 190. The 28,763 and 27,551 markers in 14 rules that
       stock blocks also break are not judged.
     - Nothing.
   * - ASAP7 has no antenna rules.
     - Nothing.
   * - ASAP7 has no LVS deck, so LVS traced the GDS's metal and vias to the
       cells' pins without extracting devices. The SRAM macros are black
       boxes in DRC and LVS, taken as their LEF pins.
     - Nothing.
   * - The hand-off views were not read at a chip level.
     - ``view-readback`` reads them back under a small top against the
       routed block.

Open items
----------

The block is signed off, and none of these items is on a pending list. Each
is left as it is for the cause given.

Ring model cut
^^^^^^^^^^^^^^

The ring model with clock stops is proved, liveness included, only at cuts
that end within five minutes: one pulse after the first with one stop, and two
pulses with no stop. One pulse with two stops passes its safety checks and
covers without liveness. Two pulses together with a stop passed its safety
checks and covers once outside ``make model`` with release 1.7's logic (run
r28), and is not run with the logic of releases 1.8 and 1.9 (specification,
section What the cuts leave out).

Second core reset after a late restart
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A restart of ``core_clk`` less than 8 ns before a reset's release can reset
the core domain a second time after the release, within the same 120 ns
(review case R44). Holding the acknowledgement longer would let a clock stop
freeze it high outside a reset and hide a later reset, so the logic was left
as it is and the interface states the second reset. The core domain's first
reset may then last one cycle, and it clears the fill FIFO as a longer one
does (specification, section Resets). The reset-stop bench's
``+test=late_rise`` drives the case with fills waiting in the FIFO, the reset
rising 0.1 to 0.9 of a cycle after the first edge of the restart at both
grades, and rounds with and without the second reset, and allows no record
from the third edge after the restart. ``+test=sweep`` also covers the
second reset.

Reset-stop bench at a release
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Sign-off counts only the locked bench at a release, so the reset-stop bench
counts for coverage and mutants only outside one. The project's runs of it stand in
(see What was not checked).

Compact outline
^^^^^^^^^^^^^^^

The compact layout does not meet the requirements' outline, by design. It is
a derivative at a 64% outline of ours, and the other targets bind it. The
released layout keeps the requirements' outline.

Unreached configuration branch
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

One branch of the configuration unit, the wait while the response FIFO is
full (``config_unit.sv`` line 184), is not reached, and is believed
unreachable (design review, section Not covered).

Bank 3 clock lead
^^^^^^^^^^^^^^^^^

On the released layout, after routing, bank 3's clock leads by 52.1 and
51.5 ps at FF at its two clock pins, 2.1 ps over the window of 40 to 50 ps,
which all eight macros met at the clock tree stage (43.7 to 46.2 ps). Its
setup and hold pass at both grades in sign-off (run r30). Every lead of the compact layout stays inside the window after routing
(43.0 to 47.4 ps).

Saturation gating proof
^^^^^^^^^^^^^^^^^^^^^^^

The raw saturation tests were moved onto the accumulate stage's gate after the
fold was proved equal to release 1.4's patched RTL. The equivalence checker
did not decide the gated version against the ungated one in three attempts,
so that change rests on an argument and on the bench, mutants, coverage and
planted faults (specification, section Saturation status).

Flow timer on the fill ports
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The flow's timer and sign-off read the fill inputs into the fill FIFO
differently. In run r30 ``make path-classes``, which reads the extraction
first as sign-off does, reads ``fill_valid`` into ``g_entry[15]``'s gate
enable 1.3 ps worse than sign-off on the released layout (56.3 against
57.6 ps at 1000 MHz) and 6.5 ps worse on the compact one (49.1 against
55.6 ps). On release 1.5's layout the released flow read them
about 8 ps better, from the reference register that it picked before the
extraction. The cause of the present difference was not looked
into. Both layouts keep 40 ps of setup in Vt recovery to cover it.

Metal-fix stage
^^^^^^^^^^^^^^^

The ECO stage reads one extracted file for both corners, since ASAP7 has one
set of RC rules. The trial that raised the layout revision to 13 in metal was
not signed off whole and is not released. Its netlist ran only the bench's
ring run (run r23).

Bench period
^^^^^^^^^^^^

``design.json`` gives the core clock at 1.06667 ns, the period at which the
locked bench runs in all four configurations. Sign-off's bench check reads it,
and the grade is set by each configuration's limits and
``CORE_CLOCK_PERIOD``.
