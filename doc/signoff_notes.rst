Limber-SKE sign-off notes
=========================

Limber-SKE is signed off as two layouts of one netlist, each at two speed
grades. The released layout is release 1.5's signed-off database, kept byte
for byte and checked by its checksum, so that a metal-only fix applies to it.
The compact layout is the derivative of release 1.6 at 64% starting
utilization. Each layout is signed off at 1000 MHz and at 937.5 MHz, which
gives four sign-off configurations.

Sign-off is the installed ``signoff`` command, and ``make signoff`` runs it
together with the project's checks from a clean checkout. Run r27, the release
run of release 1.6 (commit b714e04), gave SIGNOFF PASS for all four
configurations with nothing pending, and so did run r28, the release run of
release 1.7 (commit c22c334). Release 1.7 changes documents only. Both final
DEFs equal their rows in ``flow/releases.tsv``, and r28's record checks
matched r27's figures, so they hold for it.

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
layout's final DEF is compared with its release's checksum in
``flow/releases.tsv`` (release 1.5 for the released layout, 1.6 for the
compact one). Each layout writes a summary to
``logs/signoff_summary.txt`` in its build folder, and the target prints both.

The flow runs eight threads by default (``NUM_CORES``). The checksum
comparison refuses any other count, because only eight threads give the
releases' DEFs. Sign-off's lock check compares the locked limits with the
specification's lock, which must stand beside the checkout.

In run r28 ``make signoff`` took 93 min 15 s from a fresh clone (r27, 93 min
17 s). Each layout
passed its 14 steps, and each configuration ended with::

  SIGNOFF PASS skew_engine_1000: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The four ``signoff run ... --release`` runs on that build passed the same way
and took 17 to 20 minutes each (runs r27 and r28). The checks ``frozen``, ``rebuilt`` and
``levels`` have nothing to judge in a flat block without an ECO or committed
views, and ASAP7 has no antenna rules.

Results
-------

The figures are those of run r27 unless another run is named. The released
layout's database is release 1.5's, so its figures are also those of run r24,
and the compact layout's DEF is the one that run r26 signed off. Figures that
touch an SRAM macro rest on the macros' typical-only views and are estimates,
as are power and IR drop.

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
     - +32.1 / +192.4 / +259.4 ps
     - +42.6 / +185.1 / +252.7 ps
   * - Setup, functional, SS / TT / FF, 937.5 MHz
     - +98.8 / +259.0 / +326.1 ps
     - +109.3 / +251.8 / +319.4 ps
   * - Setup, shift at 100 MHz, SS, 1000 / 937.5 MHz grade
     - +673.7 / +740.4 ps
     - +682.5 / +749.2 ps
   * - Hold, both modes, SS / TT / FF
     - +24.2 / +11.0 / +5.2 ps
     - +27.5 / +16.8 / +7.5 ps
   * - Register skew of ``core_clk``
     - 36.5 ps
     - 31.3 ps
   * - Port-register skew at SS (limit 50 ps)
     - 14.0 ps (r24)
     - 12.1 ps (r26)
   * - Timed endpoints, exceptions (endpoints under them)
     - 22,908, 17 (396)
     - 22,908, 17 (396)

The ring clock meets its 125 MHz in functional mode, and every clock meets
100 MHz in shift mode, in all four configurations.

Setup by class
^^^^^^^^^^^^^^

The worst setup path of each class of the closure plan at SS at 1000 MHz,
from sign-off's endpoint slacks (runs r24 and r26).

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 52

   * - Class
     - Released
     - Compact
     - Worst path on the compact layout
   * - Fill ports
     - +32.1 ps
     - +45.4 ps
     - ``fill_valid`` to ``g_entry[15]``'s gate enable
   * - Other
     - +43.6 ps
     - +42.6 ps
     - the fill FIFO's ``count[3]`` to ``fill_ready``
   * - Accumulate loop
     - +44.7 ps
     - +46.1 ps
     - lane 0 ``s2_match_1`` to ``acc_q[19]``
   * - Multiplies
     - +45.0 ps
     - +44.6 ps
     - lane 1 ``s4_inventory[13]`` to ``s5_product_high[25]``
   * - Macros
     - +46.2 ps
     - +63.0 ps
     - ``cmd_q[33]`` to row store 3's write data
   * - Market data
     - +68.5 ps
     - +155.7 ps
     - ``md_out_data[271]`` register to its port
   * - Records
     - +260.9 ps
     - +271.5 ps
     - ``rq_valid[0]`` register to its port

The released layout is limited by the fill inputs into the fill FIFO, and the
compact one by the fill FIFO's count into its ready flag, with the multiplies,
the fill inputs and the accumulate loop within 4 ps of it.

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
     - 45.73 / 43.07 mW
     - 45.55 / 42.90 mW
   * - of which the eight macros, at 1000 MHz
     - 39.2 mW (r24)
     - 39.2 mW (r26)
   * - Drop on VDD at 1000 MHz
     - 6.29 mV (0.90%), at lane 0's bank
     - 5.85 mV (0.835%), at bank 3 (r26)
   * - Drop on VSS at 1000 MHz
     - 6.1 mV (0.87%), at lane 1's bank (r24)
     - 5.43 mV (0.776%) (r26)
   * - Drop on VDD and VSS at 937.5 MHz
     - 5.9 mV (0.84%) and 5.7 mV (0.82%) (r24)
     - 5.49 mV (0.78%) and 5.11 mV (0.73%) (r26)

Clock tree
^^^^^^^^^^

The aims of the clock tree are those of the specification. The figures come
from the tree stage's report and from ``make clock-report`` on the routed
layout with its extraction (runs r24 and r26).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Aim
     - Released layout
     - Compact layout
   * - Lane groups apart at SS, tree stage
     - 10 ps
     - 4.2 to 5.7 ps
     - 3.2 to 4.4 ps
   * - Lane groups apart at SS, after routing
     - 10 ps
     - 6.7 to 9.8 ps
     - 3.7 to 8.8 ps
   * - Bank and row-store leads at FF, tree stage
     - 40 to 50 ps
     - 44.3 to 45.8 ps
     - 44.7 to 45.7 ps
   * - Bank and row-store leads at FF, after routing
     - 40 to 50 ps
     - 40.7 to 50.7 ps
     - 40.6 to 48.4 ps
   * - Register skew (sign-off)
     - release 1.2's 51.2 ps or less
     - 36.5 ps
     - 31.3 ps

Row store 0 of the released layout leads by 50.7 ps after routing (see Row
store 0 clock lead).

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
     - 54.2% and 58.0%
     - 63.8% and 68.2%
   * - Synthesized cells
     - 21,149
     - 21,149
   * - Placed standard cells, cell area
     - 25,938, 4,102 um2
     - 26,029, 4,097 um2
   * - Macros
     - 8
     - 8
   * - Lane cells in their column, ring and configuration cells in the east
       strip (at least 95% and 80%)
     - 96.4 to 99.7%, 84.9%
     - 97.3 to 99.5%, 88.5%
   * - Spare cells, used
     - 660 in 55 clusters, 0
     - 660 in 55 clusters, 0
   * - Layout revision in ``INFO``, range of later metal fixes
     - 2, 9 to 15
     - 2, 3 to 8
   * - Scan chains
     - 7 of 642 flops and 1 of 405
     - 7 of 642 flops and 1 of 405
   * - Wire length, vias
     - 331,395 um, 283,982
     - 317,625 um, 286,650
   * - DRC markers of the router and judged rules
     - 0
     - 0
   * - DRC markers of stock rules, not judged
     - 28,792
     - 27,627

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
     - Released layout (r24)
     - Compact layout (r26)
   * - SLVT, LVT, RVT before recovery
     - 11.2%, 18.0%, 70.8%
     - 8.2%, 16.2%, 75.7%
   * - SLVT, LVT, RVT after recovery
     - 2.8%, 13.0%, 84.2%
     - 2.5%, 12.1%, 85.4%
   * - Leakage before and after recovery
     - 27.2 and 10.7 uW
     - 20.41 and 9.74 uW

Run r27's Vt report on both final netlists gave the same shares after
recovery.

Bench and mutants
^^^^^^^^^^^^^^^^^

The bench figures are the same on both layouts, since they share the RTL,
and sign-off's ``record`` check held them to runs r24 and r26.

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
Sign-off's faults check passes all 13 planted faults in ``tests/cases/``.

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
       count without its reset), which failed the check when it was written
       and is not run by make
   * - ``scan-flush``
     - each of the eight chains traced in a netlist written from the final
       layout, then random bits shifted through all of them (4,899 flops on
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
     - the five runs of the reset-stop bench (resets released while
       ``core_clk`` is stopped) on the RTL and on a netlist written from the
       final layout
     - release 1.1's clearing logic (``fault_release_1_1``), which sign-off's
       faults check plants and this run must catch
   * - ``released-checksum``
     - each layout's final DEF against its release's checksum (release 1.5
       for the released layout, 1.6 for the compact one), at eight threads
       only
     - a copy with one component moved

``make ci`` runs ``flow-check``, ``equivalence`` and ``early`` on each
layout's placed design beside the floorplan check, the revision check and the
reset-stop bench, and ``doc-check`` once. ``make signoff`` does not run these
four.

What was not checked
--------------------

Sign-off's reports of r27 note what each check left out or estimated. The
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
   * - The comparison with the RTL is not a full proof for 400 of its 16,284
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
     - The reset-stop bench catches both, outside a release. Two more of the
       draw were replaced as proved equivalent.
   * - The reset-stop bench is an extra bench, which sign-off runs only for
       coverage and mutants, never on a netlist, and does not count at a
       release.
     - The project's ``reset-stop-rtl`` and ``reset-stop-netlist`` run its five
       runs in CI and in ``make signoff``, and the RTL run catches release
       1.1's clearing logic.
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
       compact die's 190. The 28,792 and 27,627 markers in 14 rules that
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
pulses with no stop. Two pulses together with a stop passed its safety checks
and covers once outside ``make model`` (run r28), and its liveness is not
proved (specification, section What the cuts leave out).

Second core reset after a late restart
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A restart of ``core_clk`` less than 8 ns before a reset's release can reset
the core domain a second time after the release, within the same 120 ns
(review case R44). Holding the acknowledgement longer would let a clock stop
freeze it high outside a reset and hide a later reset, so the logic was left
as it is and the interface states the second reset. The reset-stop bench's
``+test=sweep`` covers it.

Reset-stop bench at a release
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Sign-off counts only the locked bench at a release, so the reset-stop bench
counts for coverage and mutants only outside one. The project's runs of it stand in
(see What was not checked).

Compact outline
^^^^^^^^^^^^^^^

The compact layout does not meet the requirements' outline, by design. It is
a derivative at a 64% outline of ours, and the other targets bind it. The
released layout keeps the requirements' outline and stays release 1.5's
database.

Unreached configuration branch
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

One branch of the configuration unit, the wait while the response FIFO is
full (``config_unit.sv`` line 179), is not reached, and is believed
unreachable (design review, section Not covered).

Row store 0 clock lead
^^^^^^^^^^^^^^^^^^^^^^

On the released layout, after routing, row store 0's clock leads by 50.7 ps
at FF, 0.7 ps over the window of 40 to 50 ps, which all eight macros met at the
clock tree stage (44.3 to 45.8 ps). The extracted wire to its clock pins is
slower than the placement estimate that the lead search used. Its hold and its
write data's setup pass at both grades (run r22), and the layout is kept
because it is release 1.5's database. Every lead of the compact layout stays
inside the window after routing (run r26).

Saturation gating proof
^^^^^^^^^^^^^^^^^^^^^^^

The raw saturation tests were moved onto the accumulate stage's gate after the
fold was proved equal to release 1.4's patched RTL. The equivalence checker
did not decide the gated version against the ungated one in three attempts,
so that change rests on an argument and on the bench, mutants, coverage and
planted faults (specification, section Saturation status).

Flow timer on the fill ports
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

On the released layout the flow's timer reads the fill inputs into the
fill FIFO about 8 ps better than sign-off. The constraints pick the ports'
reference register when they are read, and the released flow reads them
before the extraction with both corners loaded, which picks a register whose
late arrival is 9 ps earlier than sign-off's. The compact layout's ECO and Vt
recovery stages read them as sign-off does, and its ten worst port paths then
read within 1.5 ps of sign-off (run r26). The released layout keeps its old
reading, because the mend would move its database. Both layouts keep 40 ps of
setup in Vt recovery to cover the difference.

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
