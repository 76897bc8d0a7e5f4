Limber-SKE design review
========================

Each row is a case that broke the plan when it was worked through step by
step, with the fix now in the specification. Rows R16 to R19 are
counterexamples from the ring message model. A serious finding gives wrong
records or responses or a hang, a moderate one misses a target or a budget,
and a minor one is a floorplan detail. Where a serious case can be put back
into the RTL, the last column also names the planted fault (a patch in
``tests/cases/``) that sign-off's faults check applies to a copy of the
project and that the named bench run must fail.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 35 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lane 0's rows 10 and 11 both target contract 11, from slots 1 and 0.
       Fill B (key 11) follows fill A (key 10) four cycles later, and B's bank
       read of contract 11 meets A's write at the same edge. The inventory is
       forwarded but the gain comes from the corrupt read, so B's skew is
       wrong.
     - serious
     - ``acc_q`` and its delayed copy carry the gain, and every forward moves
       all 64 bits.
     - ``+test=hazard``, targets 1, 2 and 3 entries apart, within a row and
       across fills, ``make model``
       (planted fault ``fault_gain_forward``)
   * - R2
     - A node holding a response sees an idle slot followed by another node's
       frame. It sends its header into the idle slot and must then drop or
       corrupt the frame behind it.
     - serious
     - Responses go only into two consecutive free slots, chosen with a
       look-ahead at the port, and a run of valid words is always whole
       frames.
     - ``+test=ring``, ``make model``
       (planted fault ``fault_response_lookahead``)
   * - R3
     - The core is reset while a write waits in the command FIFO. No response
       ever comes, and the ring master waits for ever.
     - serious
     - The ring node keeps the outstanding commands through the core reset
       and answers each with ``RESET``. Commands that arrive during the core
       reset are answered ``RESET`` at once.
     - ``+test=core_reset``, reset in every core cycle of a command's way
       (planted fault ``fault_reset_answer``)
   * - R4
     - The response FIFO is empty at pointer 2. The core side clears at about
       3 ns, the ring side sees a write pointer of 0 at 13 ns but the reset
       only at 21 ns, and sends a stale entry as a response.
     - serious
     - Both sides clear by handshake. Each reset enters both domains raw, and
       a side holds its flags safe from its first sight of either reset until
       both sides are clear.
     - ``+test=core_reset``, ``+test=ring_reset``, ``+test=both_reset``, in
       every core cycle of a command's way
       (planted fault ``fault_clear_first_sight``)
   * - R5
     - ``md_in_valid`` is high for two cycles. Stage 2, gated by it, keeps the
       first word and loses the second. The gated ``LIMIT`` register never
       sees its reset and stays unknown.
     - serious
     - Stage 2 is gated by stage 1's valid, valid flops are never gated, and
       a gated group with a reset value has the reset in its enable.
     - ``+test=mdata``, ``+test=core_reset``, ``make reset-x``
       (planted faults ``fault_md_stage2_gate`` and ``fault_limit_gate_reset``)
   * - R6
     - A row whose only valid entry in every lane sits in slot 3 issues at E7,
       and its record is captured at E15 against the bound of 13.
     - serious
     - Each lane issues the valid entries first, in slot order.
     - ``+test=workload``, with rows whose entries sit in late slots
       (planted fault ``fault_slot_order``)
   * - R7
     - Every configuration command held dispatch for a drain, about four
       dispatch slots. With the gateway at full rate the fill FIFO never
       recovers, and four ``LIMIT`` writes fill it.
     - moderate
     - ``LIMIT`` is staged and travels with the next broadcast, without a
       drain. Memory commands are for loading between sessions.
     - ``+test=workload``, ``LIMIT`` writes in a saturated stream
   * - R8
     - The macros' Liberty already charges 2.65 mW a row store and 5.2 mW a
       bank, so adding the specification's 4 mW and 2 mW counts them twice.
     - moderate
     - The limits add 1.35 mW to each row store and nothing to a bank, and
       the bank's grid is sized for 7.4 mA.
     - sign-off power and IR
   * - R9
     - On this kit 2,900 scan flops took 800 hold buffers, so 5,600 need about
       1,550, over the budget of 1,500 before any macro input is counted.
     - moderate
     - The budget is 2,500. ``scan_en`` is left free in the flow's
       constraints, and the macro clock pins lead the flops by about 45 ps at
       FF.
     - first routed run, hold buffers by cause
   * - R10
     - The estimate of 27,000 cells falls far short of the 50,000-cell target,
       and the floorplan was sized on the smaller figure.
     - moderate
     - ``LANES`` is 4, the largest legal value, which gives 20,482 cells. The
       miss is recorded, no logic is added, and the outline and floorplan are
       derived from the synthesized area.
     - floorplan check
   * - R11
     - The middle of the south edge (x = 100.4 um) falls where lane 2's row
       store begins, and the core clock pin cannot go on a row store.
     - minor
     - The core clock and reset pins go in the logic gap nearest the middle.
     - floorplan check
   * - R12
     - A ring reset ends between a frame's header and its data word. The node
       takes the data word for a header and may carry out a write that was
       never sent.
     - serious
     - After its reset the node forwards and consumes nothing until the first
       idle slot, and a header followed by an idle slot is dropped.
     - ``+test=ring_reset``, reset released while frames run back to back
       (planted fault ``fault_ring_realign``)
   * - R13
     - After a ring reset the core finishes a command from before the reset,
       and its response is taken as the answer to a new command.
     - serious
     - When the core side sees a ring reset, the configuration unit abandons
       its command without a response, and the core side reports clear only
       after that.
     - ``+test=ring_reset``
       (planted fault ``fault_abandon_command``)
   * - R14
     - ``BUSY`` answers overtake waiting responses, and a core reset left the
       ring node only a count, so the master cannot tell which command a
       response answers.
     - serious
     - A four-entry queue of outstanding command headers in the ring domain
       survives the core reset, and every response, errors included, carries
       its command's ``tag`` and ``addr``.
     - ``+test=ring``, ``+test=core_reset``
       (planted fault ``fault_response_tags``)
   * - R15
     - With one limit register in each lane, a ``LIMIT`` write changes the
       clamp of fills dispatched before it, and one fill's records can be
       split between two limits.
     - moderate
     - The limit is part of the broadcast register and travels with each
       entry to the clamp. A new value applies from the next dispatched fill.
     - ``+test=workload``, ``+test=order``, ``LIMIT`` writes with fills in
       flight
       (planted fault ``fault_live_limit``)
   * - R16
     - The node's view of a core reset ends at ring edge ``r1``, but the ring
       side's clear is registered, so the command FIFO reads full one cycle
       more. A command header arriving at ``r1`` is answered ``BUSY`` with
       nothing outstanding.
     - serious
     - Refuse with ``RESET`` while the core is in reset or the ring side of
       the crossing is still clearing.
     - ``make model``, ``+test=model_cases``, commands at each edge after the reset's release
   * - R17
     - Command T is queued at ring edge ``r2``, the edge at which the node
       first sees a core reset. At ``r3`` T's response header leaves with
       ``OK`` and pops the response FIFO, whose flags are safe only from
       ``r4``, so the data word is stale.
     - serious
     - Queued commands are answered ``RESET`` from the first cycle the reset
       is seen, and the response FIFO is not read while the reset or its
       clearing holds.
     - ``make model``, ``+test=model_cases``, reset swept over a read's life
   * - R18
     - With one reject register and refusals decided in the data slot, frames
       A, B and C for this node and a foreign frame F arrive back to back,
       and the reset is seen in B's data slot. Two refusals wait for one
       register.
     - serious
     - A refusal is answered in its command's own two slots, ahead of any
       waiting response, and the reject register is removed.
     - ``make model``, ``+test=model_cases``, A, B, C and F with the reset
       swept over eight ring cycles
   * - R19
     - A header for this node at the port counts as free. The core reset is
       seen just after tag 4 is accepted, and with tag 3's header at the port
       the node starts tag 4's ``RESET`` answer. Its data word fills tag 3's
       header slot, and tag 3's refusal is lost.
     - serious
     - A header at the port never counts as free.
     - ``make model``, ``+test=model_cases``, a refusal while responses wait

Not covered
-----------

``BUSY`` cannot be provoked at the specified clocks: the node answers each
command within about six ring slots, so at most three accepted commands are
ever outstanding. The refusal logic, the command FIFO's full flag and the
configuration unit's wait on a full response FIFO are therefore exercised by
no test. The ring message model checks the ``BUSY`` rule with a core of any
speed, which is the only evidence for it. The same cause leaves one branch
uncovered and one mutant surviving in the sign-off's mutant draw.

One other mutant of that draw survives. It removes the reset from a lane's
broadcast valid, which nothing loads during a reset, so no input can show it.
