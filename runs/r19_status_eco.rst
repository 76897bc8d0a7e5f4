r19: the saturation status ECO on release 1.3's layout
======================================================

Release 1.4 adds a sticky saturation flag for each lane (``STATUS``) and a
layout revision in ``INFO`` to release 1.3's routed layout, in metal alone,
with its spare cells. This run records how the gate list was found, timed and
checked, from a build of 1c3d29f's stages on this machine (its ``13_vt.def``
has the sha256 in ``eco/release_1_3.sha256``), up to the whole sign-off of
both ECO configurations with ``--record``.

Before the gate list
--------------------

The saturation test has no single net in release 1.3. Synthesis built a
saturate-up select (an AND4 and its buffers) and a saturate-down select (an
OR2, its inverter and buffers) in each lane, each driving the 48 result
muxes, and the sum's bit 47 before the select is not a net. Each raw test
therefore has a spare flop of its own, three registers a lane in the patched
RTL. The test ends the accumulate loop, the block's closest class at
1000 MHz, and no cell can be resized in metal, so each raw flop takes its D
pin straight from a leaf of its select's tree with no gate in front (design
review E1). A spare flop hangs on an ungated leaf, so the raw flops load at
every edge. The flag's flop follows one edge later, behind spare gates that
hold the core reset. Every net that the list taps was identified by simulating the 1.3
netlist from random register values against the RTL's expression (the
selects against the sum computed from ``acc_q``, ``rd_q``, ``s2_match_1``
and ``s2_product``; the decode terms against the command register).

The trial was run on the gate list as first connected, not routed, with
``--only frozen,equiv,rtl`` and its own ``--out``. It answered how sign-off
pairs a spare flop with its RTL register: by behaviour, with no setting::

  PASS  frozen       7 of 7 items passed
  PASS  equiv        6 of 6 items passed
        registers: 4899 of 4899 registers' next states proved equal to the synthesised netlist
  PASS  rtl          7 of 7 items passed
        note: not a full proof: 400 of 16284 compare points rest on 20000 random cycles

The project's own equivalence check (``make eco-equivalence``) first ended
undecided on the same netlist, with the spare flops unpaired. With each used
spare flop renamed in the checker's copy to the register that it holds
(``eco/spare_registers.txt``), it proved the committed list equal to the
patched RTL in 7 s::

  Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 8

Timing the list
---------------

Each version of the list was applied and routed by the ECO stage (about 15 s)
and timed on its own extraction by the flow's timer at SS, 1.0 ns. The first
version failed by 402 ps, and five more were needed:

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Change
     - Setup WNS at SS
     - Limiting path
   * - First list, decode from the existing DECODE-and-not-memory term
     - -402.0 ps
     - clears into the flag flops, 8 gates after a term that arrives at 1.0 ns
   * - Decode from the command and state registers
     - -233.0 ps
     - a weak AND4 of address bits loaded by far taps; bit 3's new gate after its last gate
   * - Flags into the early input of each bit's last gate, no far taps of raw address bits
     - -112.3 ps
     - clears through a zigzag between the east and ring clusters
   * - Clears formed early with the address compare last, buffered
     - -20.9 ps
     - value bit 0 through a gate 30 um away
   * - Bit 2's flag through the constant-off input, no far load on the write bit, lanes 2 and 3 reset from the inverted reset leaf
     - -1.5 ps
     - lane 0's saturate-down raw flop

Lane 0's taps were the hard part. Its loop has the least slack, and its
spare flops are clocked 20 to 40 ps before the loop's gated groups. The
up tap on ``net16371`` (BUFx2) gave -5.3 ps at the spare flop, and on
``net16372`` (BUFx3, 9 ps earlier) +9.5 ps. The down tap on ``_09745_`` is
the earliest true-polarity leaf of its select and gave -1.5 ps at 32 um; the
nearer flops are clocked 20 to 40 ps earlier still. Sign-off's timer gives it
+6.2 ps at 1000 MHz (below), so no fourth attempt was made. The flow's timer
puts the accumulate class at +23.5 ps, against +27.1 ps before the ECO (lane
0's ``s2_to_s3`` boundary, 30.7 to 23.5 ps, from the up tap's load).

A review of the gate list, taps, links and configurations before the release
run (design review E4 to E8) found four scan-enable leaves over the fanout
limit of 48 and a far tap on the lanes' buffered address bit 0 that cost the
row stores' write data 12 ps. Both were fixed before the recorded runs: the
five SE pins moved to leaves with 18 to 30 loads, and the far use takes a
spare's copy of the bit.

Checks on the layout
--------------------

::

  ECO: 272 connections, 81 spares used, 22 sinks moved, 81 nets made, 180 nets routed again
  ECO wire length: 326988.6 um before, 330639.9 um after
  14_status: setup WNS -1.6 ps, TNS -1.6 ps at SS; hold WNS 29.6 ps at SS, 4.3 ps at FF

  Chain 1:   642 flops,   670 inversions,  37 buffers, from scan_in[1]
  Chain 4:   645 flops,   669 inversions,  23 buffers, from scan_in[4]
  Scan flops: 4887 and 12 used spare flops, on chains: 4899
  scan_flush_tb shift seed 1: passed
  spare check: passes the final layout and the rewired one, fails the bad case on every rule
  size check: met
  SLVT 2.2% of cells, at most 28%: met

Shift hold at the twelve new links' SI pins, in the flow's timer over SS and
FF, is +9.0 to +42.1 ps, and no link had a hold buffer to keep behind the
spare.

``INFO`` bit 16 is raised through a spare OAI21 with one input on a tie of its
cluster.

Sign-off
--------

Both ECO configurations were run whole with ``--record``, which wrote their
rows of ``runs/signoff.csv``::

  SIGNOFF PASS skew_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS skew_engine_1000_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The 1000 MHz configuration, run earlier on the same list before the review's
two fixes, passed every check but ``record``, which had no row yet; its
recorded run is in the table below.

.. list-table:: Before (r17, release 1.3) and after (r19)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r17
     - r19
   * - Setup, functional, SS / TT / FF, 1000 MHz
     - +30.8 / +178.7 / +246.9 ps
     - +6.2 / +178.7 / +247.8 ps
   * - Setup, functional, SS / TT / FF, 937.5 MHz
     - +97.5 / +245.4 / +313.6 ps
     - +72.9 / +245.3 / +314.5 ps
   * - Setup, shift, SS, 1000 / 937.5 MHz
     - +681.0 / +747.7 ps
     - +681.1 / +747.8 ps
   * - Hold, both modes, SS / TT / FF
     - +31.0 / +14.4 / +4.2 ps
     - +31.2 / +14.6 / +4.3 ps
   * - Worst setup endpoint at SS
     - accumulate loop (lane 2 ratio multiply in the flow)
     - ``spare_lane0_4_flop/D``, lane 0's saturate-down raw flop
   * - Accumulate class, flow's timer, 1.0 ns
     - +27.1 ps
     - +23.5 ps
   * - Register skew, port skew
     - 59.7 ps, 28.4 ps
     - 59.7 ps, 28.6 ps
   * - Power, 1000 / 937.5 MHz
     - 45.6 / 43.0 mW
     - 45.6 / 43.0 mW
   * - IR drop
     - 0.90% / 0.84%
     - 0.90% / 0.84%
   * - Wire length, vias
     - 326,662 um, 280,834
     - 330,308 um, 282,839
   * - Nets routed again (sign-off's ``frozen``)
     - none
     - 329, of which 180 touched by the list
   * - Cells added, removed, resized, moved
     - none
     - 0, 0, 0, 0
   * - Router and judged DRC
     - 0, 0
     - 0, 0
   * - Scan chains
     - 641, 640, 640, 641, 640, 640, 640, 405
     - 641, 642, 643, 642, 645, 641, 640, 405
   * - Spares used (ring, east, lane 0 to 3)
     - none
     - 32, 13, 8, 8, 8, 12 (81 cells, 12 flops)

What did not go as planned
--------------------------

- The router rips up and routes again about 150 nets that the gate list does
  not touch, a ``core_clk`` leaf among them, to legalize the new wires. The
  stage removes the touched nets' wires only, and sign-off's ``frozen``
  keeps, which hold cells, places and the tree's sinks, pass. Holding the
  other wires would take them out of the router's reach as special wiring;
  it was not done (design review E5).
- The plan's two registers a lane became three, and lane 3's cluster 7 serves
  the configuration unit, because the ring and east fences have too few
  two-input gates near it.
- INFO bits 19:18 have no tie (specification, section Saturation status ECO).
