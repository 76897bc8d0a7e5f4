r14: reset ECO on release 1.1
=============================

Release 1.1 forbade releasing either reset while ``core_clk`` was stopped
(design review R28, R29). Release 1.2 lifts that rule by an ECO on 1.1's routed
database. The change is ``eco/rtl.patch`` on the frozen RTL: the ring domain
catches a reset that the core domain missed during a stop and holds a request
until the core domain is seen to act on it, and the core side of the crossing
holds while it sees the ring side's clearing flag (Limber-SKE specification,
section Missed resets). A first draft was reviewed against the interface
before the patch was written, and four of its faults were fixed (review rows
R42 to R47). A later draft still let an acknowledgement that a clock stop left
high cover a new reset. The ring model with clock stops found that case, and
the patch now counts only a rise of the acknowledgement.

Stage ``14_reset_eco`` edits 1.1's final stage ``13_vt``, which make rebuilds
unchanged: the DEF from this build equals r13's byte for byte. The stage takes
the new registers and their fan-in cones from the synthesis of the patched
RTL under their register names, places them on free sites in the ring fence
beside the logic they join (largest legalization move 1.4 um, every start cell
locked), hangs each on an existing leaf of its clock, stitches it into the
nearest chain of its clock with each synchronizer's second stage behind its
first, adds one gate at each of three roots (core reset, ring reset seen by
the core, the core side's clear), and routes only the nets that it touched::

  14_reset_eco_before: setup WNS 30.2 ps, TNS 0.0 ps at SS; hold WNS 30.8 ps at SS, 7.5 ps at FF
  ECO: router check, 0 violations
  14_reset_eco: setup WNS 22.2 ps, TNS 0.0 ps at SS; hold WNS 30.7 ps at SS, 6.7 ps at FF
  Cells: 57 added (21 registers, 0 hold buffers), 0 removed, 0 resized, 0 start cells moved
  ECO: 57 cells added, bound 87

The bound allows each new register its flop, two gates of its next-state cone
and one hold buffer, and each root edit one gate (4 x 21 + 3). The stage fails
past it, and it was seen to fail at two cells a register (bound 45).

Sign-off of ``signoff/skew_engine_eco.toml`` on this build, with ``--record``,
gave SIGNOFF PASS, 30 passed::

  PASS  frozen       5 of 5 items passed
  PASS  equiv        6 of 6 items passed
  PASS  crossings    10 of 10 items passed
  PASS  slack        36 of 36 items passed
  PASS  mutants      2 of 2 items passed
  PASS  faults       12 of 12 items passed
  SIGNOFF PASS skew_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check kept ports, placement, pins, pin order and outline, and gave
57 cells added, 0 removed, 0 resized, 0 moved and 108 nets routed again (51
existing nets and the 57 new ones, by a comparison of the two DEFs). An
earlier whole run on the same build failed only ``faults`` and ``record``. The
fault that takes the patched copy back to release 1.1 was first judged by the
``bench`` check and then by ``mutants``, but sign-off runs an extra bench only
for coverage and mutants, and a failing clean run there is an error, not a
failed item. The project's own run of the reset-stop bench on the patched RTL
(``make reset-stop-rtl``) now catches it: four of its five runs fail on the 1.1
logic, and the running control passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - r13 (release 1.1)
     - r14 (release 1.2 ECO)
   * - Setup at SS, func and shift
     - +36.3, +742.3 ps
     - +31.5, +741.7 ps
   * - Setup at TT and FF, func
     - +218.4, +291.9 ps
     - +217.5, +291.9 ps
   * - Hold at SS, TT and FF
     - +30.2, +16.7, +7.1 ps
     - +30.2, +15.4, +5.7 ps
   * - Power, clock
     - 42.40 mW, 1.92 mW
     - 42.41 mW, 1.92 mW
   * - Placed cells, cell area, registers
     - 25,198, 4,003 um2, 4,866
     - 25,255, 4,013 um2, 4,887
   * - Vt mix (SLVT, RVT), leakage at TT after recovery
     - 1.7%, 86.8%; 8.1 uW
     - 1.7%, 86.8%; 8.2 uW
   * - Hold buffers
     - 933
     - 933 (none added)
   * - Routed wire length, vias
     - 325,110 um, 276,948
     - 325,478 um, 277,624
   * - Router and judged DRC
     - 0, 0
     - 0, 0
   * - Mutants caught (all, control)
     - 30 of 30, 19 of 20 (locked bench)
     - 30 of 30, 20 of 20 (locked and reset-stop benches; 90% of control
       by the locked bench alone)

The worst setup path is now the core reset to market-data stage 1's clock
gate enable, through the new AND at the core reset's root (40.4 ps in 1.1).
The worst hold at FF is a new scan link, from ``clear_ack_q`` to the next
synchronizer's scan input. Global routing was run incrementally on the
touched nets only, so no new overflow figure was made.

Away from the changed logic (endpoints outside the crossing, whose start
point is no new register and no edited reset), the largest slack changes are
-5.9 ps of setup at SS on ``u_ring_node.out_data_q[4]`` from ``ring_in_valid``
(3,096 to 3,090 ps) and +17.4 ps of hold at SS on ``data_from_fifo_q`` from the
ring reset's synchronizer (132.5 to 149.9 ps). The second start point drives
the new ``ring_active_q`` too, so its net has one load more. The first path
was not traced net by net, so whether it crosses one of the 51 rerouted nets
was not checked.

The floorplan check judges the placement, which the ECO does not change, so
its lane and ring shares are r13's. Every added cell is a ring cell in the
ring fence, so the ring unit grows from 1,962 to 2,019 cells in the picture's
count and the lanes keep theirs. The check cannot read the routed DEF.

Not checked: the full ring model with clock stops did not finish within five
minutes; the reset-stop bench runs in sign-off only for coverage and mutants,
and on the final netlist only in the project's own check
(``make reset-stop-netlist``).
